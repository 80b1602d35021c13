top-r8 to top-r10: the top's electrical misses and its ECO
==========================================================

Runs top-r8 to top-r10 took the top of run top-r7 from its 26 capacitance
misses, two slew misses and four antenna nets to sign-off, 8 threads each,
on the views of run part-e5.

top-r8
------

The placement repair buffered with a 60% capacitance margin instead of
35%, and the ECO was asked for a 30% slew margin and antenna rounds. The
placement repair put 1,997 buffers into 987 nets, global route again left
no edge over capacity, and the route converged. The ECO then stopped in its
repair:

.. code-block:: text

   eco: port buffer on scan_out[4]
   [ERROR EST-0104] inconsistent parasitics state
   Error: eco.tcl, 185 EST-0104

With the 30% slew margin taken out it stopped the same way. The only
database edits before the repair were the five scan-output port buffers,
made with ``odb`` calls. In run top-r7 they had come after 93 input port
buffers made by ``insert_buffer``, and the repair ran; here no input port
needed a buffer. Re-estimating the parasitics and reading the extraction
again after those edits let the capacitance repair through, but the setup
repair then stopped with ``GRT-0703`` (no routing segment at a pin).

top-r9
------

The five scan-output port buffers moved before global route
(``flow/swb/pre_global_route.tcl``), so the ECO makes no database edits of
its own, and the re-estimate was taken out again. The ECO's setup repair
still stopped with ``GRT-0703``. It was working on the scan lockup latches,
which the functional constraints read as violating endpoints at zero slack
(WNS 0.000, seven endpoints), while no path missed setup. The ECO now
repairs setup only where the worst slack is negative; hold was then
repaired with 139 buffers, 305 nets were routed again, and no antenna net
was left:

.. code-block:: text

   [INFO RSZ-0032] Inserted 139 hold buffers.
   eco: 15 diodes on 305 changed nets
   [INFO ANT-0002] Found 0 net violations.
   eco: timing of 5_4_eco.odb
   worst slack max 0.00
   worst slack min 0.06

Sign-off of run top-r9 (``signoff run signoff/swb.toml --record -j 8``)
passed slack, antennas and capacitance, and left one slew miss:

.. code-block:: text

   PASS  antenna      1 of 1 items passed
   FAIL  electrical   17 of 19 items passed
        fail slew/func/slow_1p08V_125C: 1 pins over; worst u_iqbuf.u_iq0.u_macro/A_DIN[46] 0.6825 ns (at most 0.5952)
   PASS  slack        39 of 39 items passed

The IQ SRAM data input is driven by a ``sg13g2_buf_2`` of the placement
repair over 464 um. The ECO's repair resizes only where its own estimate
misses, and a wider slew margin makes it buffer routed nets, which stops
it (top-r8).

top-r10
-------

The ECO now sizes each ``buf_1`` or ``buf_2`` that drives a macro input
over 300 um or more to ``buf_4`` (``ECO_MACRO_DRIVER_MIN_LENGTH``).

.. code-block:: text

   eco: 32 macro input drivers sized to buf_4
   eco: 73 diodes on 363 changed nets
   eco: 185 new or resized cells, 363 nets to route again
   [INFO ANT-0002] Found 0 net violations.
   eco: timing of 5_4_eco.odb
   worst slack max 0.00
   worst slack min 0.01

``make swb-handoff`` on the flow of commit 6ebc2ff, then ``signoff run
signoff/swb.toml --record -j 8``:

.. code-block:: text

   PASS  antenna      1 of 1 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed
   PASS  ir           2 of 2 items passed
        drop/VDD 0.54317 % (at most 0.8), 6.52 mV at u_part2 (4282.96, 861.21)
   PASS  gatesim      24 of 24 items passed
   PASS  lvs          11 of 11 items passed, 736 s
   PASS  drc          3 of 3 items passed, 828 s
   PASS  mutants      2 of 2 items passed
   PASS  levels       1 of 1 items passed
   SIGNOFF PASS swb: 31 passed; not applicable: frozen, rebuilt, record

.. list-table::
   :header-rows: 1

   * - figure
     - top-r5
     - top-r7
     - top-r9
     - top-r10
   * - setup slack, slow corner, ``func``
     - -0.495 ns
     - met
     - met
     - 0.000 ns (a lockup latch that borrows)
   * - hold slack
     - -0.194 ns
     - met
     - met
     - +0.018 ns
   * - pins over 300 fF, slow corner
     - 128
     - 26
     - 0
     - 0
   * - pins over the slew limit
     - 10
     - 2
     - 1
     - 0
   * - antenna nets
     - 0
     - 4
     - 0
     - 0
   * - IR drop on VDD at peak
     - 15.1 mV
     - (partitions read at 0 W)
     - 6.52 mV
     - 6.52 mV
   * - global-route overflow
     - 155
     - 0
     - 0
     - 0

The project's own checks on run top-r10 with run part-e5: scan shift
through all 25 chains, flat timing (setup 0.000 ns in ``func`` and
+0.174 ns in ``shift`` at the slow corner, hold +0.130 ns slow and
+0.018 ns fast), and power margin (both levels at 1.25 times peak 0.78% on
VDD and 0.65% on VSS, the top at peak 0.54%; worst strap a Metal1 rail
beside the inside corner at 50.5% of the allowed density, worst via
TopVia2 at 5.1%) pass. ``make swb-final-timing`` reads +4.62 ns on the
acquisition broadcast to partition 3 and +1.24 ns on the IQ read path; the
same report's -0.43 ns is on the flow's own ``scan_en`` paths into the
partitions, which exist in neither sign-off mode.
