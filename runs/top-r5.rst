top-r5: the top rebuilt with the combiner's sum pipelined
=========================================================

``make swb-handoff`` from synthesis, 8 threads, flow and RTL of commit
06a2300, with the combiner's pair sums, 28 um tap blocks and the top's ECO
settings. The attempts below ran on the views of run part-e1. The build
machine was then replaced, and the run was repeated from synthesis on the
views of run part-e2, which equal them. The figures from "Route" on are from
that repeat.

Cause
-----

The setup miss of run top-r4 (-0.892 ns at ``u_combine.pixel_data[1]``)
had two parts. The ECO's setup repair had strung 52 rebuffer cells in a
row on a side path of the sum (5.5 ns), and the four-input sum itself
missed by 0.37 ns before the ECO with ideal clocks. The placer had drawn
each of the combiner's FIFOs toward its partition, so the pop registers lay
from x 995 to 4,985 um and the sum crossed up to 4 mm.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - attempt
     - change
     - outcome
   * - 1
     - the combiner's cells in a placement region at the inside corner
     - the global placer diverged (GPL-0305): it counted 3.26 mm2 of fixed
       cells in a 0.32 mm2 region and set its density to -0.04
   * - 2
     - the combiner's registers moved after global placement into a box
       800 x 390 um at the corner
     - its gates stayed along the strip; -1.17 ns at placement
   * - 3
     - the registers and the gates of their fan-in moved (8,061 cells)
     - -1.16 ns after the tree: the sum alone took 8.8 ns of 40 gate levels,
       with the cells together
   * - 4
     - RTL: heads added in pairs at the pop, pair sums in the next cycle
     - -0.46 ns after the tree on the FIFO read with a pair sum (7.8 ns);
       global route over capacity in the box
   * - 5
     - RTL: heads registered at the pop, pairs added in the next cycle,
       pair sums in the cycle after; box 1,300 um wide
     - global route still over capacity in the box; scheduler paths
       displaced by it (-0.62 ns)
   * - 6
     - the same RTL with no box
     - -0.22 ns after the tree on one scan output, every functional path
       met; global route 155 edges over capacity at the strip's inside
       corner; the incremental route after the flow's antenna repair gave
       no output for over ten minutes
   * - 7
     - the flow's antenna repair at global route left out
     - this run

The box and the region were dropped. The RTL of attempt 6 stands: one
cycle more from the pop to the pixel, frame time 1,249 cycles in the
workload run (1,248 before).

.. code-block:: text

   clock balance: partitions 5.809 ns (insertion 2.061), other registers 5.773 ns,
     partition 3 5.824 strip 5.766, partition 2 5.814 strip 5.794,
     partition 1 5.801 strip 5.813, partition 0 5.799 strip 5.771, 0 buffers added
   Metal3  284703  115180  40.46%   2 / 0 / 60
   Metal5  523632  128484  24.54%   3 / 0 / 50
   Total  1330765  315337  23.70%   5 / 4 / 155

Route
-----

Global route left 155 edges over capacity at the strip's inside corner,
as in attempt 6. The detailed route converged to no violation in about
40 minutes. The flow's antenna repair after it then took two rounds, each
followed by a detailed route of 15 to 40 minutes that again ended with no
violation, so the route stage took nearly two hours:

.. code-block:: text

   [INFO GRT-0012] Found 116 antenna violations.
   [INFO GRT-0015] Inserted 182 diodes.
   [INFO ANT-0002] Found 4 net violations.
   [INFO GRT-0015] Inserted 5 diodes.
   [INFO ANT-0002] Found 0 net violations.

The routed database read with the corner's extraction, in the functional
mode:

.. code-block:: text

   eco: timing of 5_3_fillcell.odb
   worst slack max -0.49
   worst slack min -0.19
   tns max -1.31

The worst setup endpoint is ``u_combine.pair[0][46]`` (-0.495 ns, 31
endpoints), and the worst hold endpoint a scan input of a combiner FIFO
entry (-0.194 ns).

ECO
---

.. code-block:: text

   [INFO RSZ-0036] Found 652 capacitance violations.
   [INFO RSZ-0038] Inserted 419 buffers in 667 nets.
   [INFO RSZ-0051] Resized 38 instances: 38 up, 0 up match, 0 down, 0 VT
   eco: chain of 12 new buffers from rebuffer14006 taken out
   [INFO RSZ-0032] Inserted 107 hold buffers.
   eco: 1516 diodes on 1224 changed nets
   eco: 612 new or resized cells, 1226 nets to route again

The capacitance repair with its 40% margin made five times the buffers of
run top-r4, and the diodes on every changed net added 1,516 cells. The
detailed route of the changed nets fell from 4,246 violations to 854 in 20
iterations, about 2.5 minutes each, and then stayed between 700 and 900. A
second ECO with diodes on nets of 200 um and more only (812 diodes), run
beside it in a build folder of its own at 7 threads, followed the same
course (4,204, 3,804, 2,204), so the diodes were not what held the router
back. Both were stopped. The third ECO keeps the default capacitance margin
of 10% and the diodes of long nets:

.. list-table::
   :header-rows: 1

   * - ECO
     - capacitance margin
     - diodes
     - buffers for capacitance
     - nets routed again
     - route of the changed nets
   * - 1
     - 40%
     - every changed net, 1,516
     - 419 in 667 nets
     - 1,226
     - 726 violations after 25 iterations, stopped
   * - 2
     - 40%
     - nets of 200 um and more, 812
     - 419 in 667 nets
     - 1,226
     - 2,204 after 3 iterations, stopped
   * - 3
     - 10%
     - nets of 200 um and more, 209
     - 109 in 241 nets
     - 606
     - converged to no violation after 13 iterations, the last ones on
       one thread (about 50 minutes); -12.69 ns setup afterwards

The third ECO's route ended with no violation and three antenna nets, but
its extraction read far worse timing than before the ECO:

.. code-block:: text

   eco: timing of 5_4_eco.odb
   worst slack max -12.69
   worst slack min 0.04
   tns max -64.92
   input3854/X                             0.30    2.36   -2.06 (VIOLATED)
   wire13641/A                             2.51   20.52  -18.01 (VIOLATED)

``input3854`` is the input buffer of ``smp_data[97]`` at the notch's foot
(x 1,725 um), and the capacitance repair had put ``wire13641`` 270 um west
of it in the strip. Rerouted through the inside corner, where global route
was already over capacity, that net took 2.36 pF, about ten times its
length's worth. The ECO is therefore left out at the top (``ECO_LEVELS`` in
the Makefile), and the top goes to the finish from its routed database,
whose misses stand in the pending list. Clearing the inside corner comes
first.

Sign-off before the ECO
-----------------------

While the third ECO ran, the routed database before the ECO was taken
through the flow's finish and GDS in the second build folder, and through
the whole sign-off command from a copy of the top's configuration that
names that database (6 cores, no ``--record``). It is the first sign-off of
the top with the pipelined sum:

.. code-block:: text

   PASS  bench        15 of 15 items passed
   OPEN  slack        32 of 39 items passed
         fail setup/func/slow_1p08V_125C: -0.49474 ns, u_combine.popped[3][0]$_DFF_P_/Q to
           u_combine.pair[0][46]$_DFF_P_/D; 5 of 8846 endpoints miss, by 0.6841 ns in all
         fail hold/func/slow_1p08V_125C: -0.19395 ns, u_combine.popped[1][3]$_DFF_P_/Q to
           u_combine.g_fifo[1].g_entry[4].stored[16]$_DFF_P_/SCD; 22 of 8823 endpoints miss
         fail hold/func/fast_1p32V_m40C: -0.084092 ns; 29 of 8823 endpoints miss
   OPEN  electrical   8 of 19 items passed
         fail capacitance/func/slow_1p08V_125C: 128 pins over; worst u_part3/scan_out[1] 475.6 fF,
           clkbuf_1_0_8_ring_clk/X 473.8 fF (at most 300)
         fail slew/func/slow_1p08V_125C: 10 pins over; worst u_iqbuf.u_iq1.u_macro/A_DIN[38]
           0.8122 ns (at most 0.5952)
         fail port_buffers: 5 ports meet logic with no buffer or pad between: scan_out[0] ...
   FAIL  antenna      1 of 2 items passed   (nothing fails under the pending row)
   FAIL  gatesim      22 of 23 items passed (nothing fails under the pending row)
   FAIL  clocks       16 of 17 items passed (nothing fails under the pending row)
   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 1.2575 % (at most 0.8), 15.1 mV at u_part2 (4282.96, 861.21)
         fail drop/VSS: 1.1712 % (at most 0.8), 14.1 mV at u_part2 (4274.96, 861.21)

The run took 18 minutes, the decks 1,084 s with the partitions and the
SRAMs as black boxes:

.. code-block:: text

   FAIL  lvs          11 of 12 items passed, 975 s
           fail pending/*: nothing fails under the pending row swb:lvs: remove the row
   FAIL  drc          3 of 4 items passed, 1084 s
           fail pending/*: nothing fails under the pending row swb:drc: remove the row
   SIGNOFF FAIL swb (not signed off): 22 passed; failed: gatesim, antenna, ir, drc, lvs,
     clocks; open: slack, electrical, levels, record

The gate-level bench now passes on the top's netlists, and the DRC (main
deck), LVS, antenna, clock and routing checks pass, so their pending rows
name run top-r4 only. The setup, hold, capacitance, slew and port-buffer misses are
those that the ECO repairs.

The IR drop is new. The command adds to each partition the power of its
own sign-off run (63.2 mW) from runs/signoff.csv, which did not exist yet
when run top-r4 was signed off, so that run fed the top's own 42.2 mW only
(1.59 mV).
With 296 mW in all, the drop from the six corner taps to the middle of
partition 2 is 15.1 mV on VDD, against 9.6 mV for the top's 0.8% share.
The two levels' drops added, at 1.25 times peak power, are about 1.7%, under
the specification's 2% a rail, so the miss is the equal split between the
levels, not the rail's budget. Straps of TopMetal2 over the long arm wider
than now, or a larger share for the top, would close it; neither is made
yet. ``scripts/power_margin.py`` on the two sign-off runs:

.. code-block:: text

   both levels at 1.25 x peak, against 2.0% of 1.2 V:
     VDD    1.254 + 18.863 = 20.116 mV (1.676%)
     VSS    1.166 + 17.567 = 18.734 mV (1.561%)
   worst strap: TopMetal1 VDD 4.00 um wide, (1712.16, 1704.78) to (1712.16, 1712.34),
     31.05 mA, 73.9% of the allowed density
   worst via: TopVia2 VDD 18 cuts at (1712.16, 1726.10), 24.12 mA over 4 node pairs,
     2.702 mA a cut, 38.6% of the allowed current
   fault: top: VDD drops 1.258% at peak power, over 0.8%
   POWER MARGIN FAIL

The allowed density is 70% of the technology's, so the worst strap, at the
inside corner's tap, carries 51.7% of the technology's limit.

Flat timing across the hierarchy (``scripts/flat_timing.py`` on this
run's netlist and extraction with those of run part-e2, 99.41% of drivers
annotated) finds no miss that the top alone does not show:

.. code-block:: text

   mode   corner  setup WNS         TNS   viol   hold WNS         TNS   viol
   func   slow       -0.495      -5.886     25     -0.194      -2.951     23
   shift  slow        0.156       0.000      0     -0.194      -2.948     23
   func   fast        1.884       0.000      0     -0.084      -0.826     23
   shift  fast        5.678       0.000      0     -0.084      -0.826     23
   FLAT TIMING FAIL

The layout picture of this run, drawn by ``scripts/swb_layout_image.py``,
was committed as ``runs/swb_routed.png`` and later replaced by the picture
of run top-r10. In it the combiner's cells lie at the inside corner, with
its FIFOs along the strip toward their partitions.

Routed paths of the design review
---------------------------------

``make swb-final-timing`` on the finished top with the sign-off run's
slow-corner extraction:

.. code-block:: text

   acquisition broadcast
   u_part0/acq_start (swb_part)           13.28    7.15    6.13 (MET)
   u_part3/acq_start (swb_part)           13.27    9.27    4.00 (MET)
   IQ read path
   u_iqbuf.g_port[1].stored[12]$_DFF_P_/D (sg13g2_sdfrbpq_1)   13.29   11.85    1.43 (MET)
   rd_data[35] (out)                                            3.225 slack (MET)

The scan shift simulation (``make check-scan-swb``) passes through all 25
chains of the top's final netlist.

Finish and sign-off
-------------------

With the top left out of the ECO, ``make swb-handoff`` took the routed
database through the finish, the GDS and the views, and ``signoff run
signoff/swb.toml -j 12 --record`` ran on it in 19 minutes. Every item came
out as in the run on the copy above, the same database: 22 checks passed,
and slack, electrical, ir and levels stay open with the figures listed
there. The rows of antenna, gatesim, clocks, drc, lvs and record, under
which nothing failed, were taken out of the pending list. The project's
power-margin script and flat timing on the outputs of this run and of run
part-e2 give the figures quoted above.
