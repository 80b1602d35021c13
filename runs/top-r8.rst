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
