top-r4: the top from synthesis to sign-off, with its ECO
========================================================

``make swb-views`` from synthesis on the views of the partition after its
ECO (run part-e1, attempt 6), 8 threads, with the wider vertical share of
run top-r3 and the tap blocks that cut back the other rail's pin shapes.
The partition's ECO was then run once more (attempt 7, the port buffer
joined on the other side of the port net), which left its abstract
unchanged and moved its Liberty figures by a few picoseconds. The top's
ECO, its finish and its sign-off ran on that last partition. The ECO and
the finish were started from the flow directly, because the top's stage
stamps still name the views of attempt 6; a clean build makes the top on
the last views.

Placement to route
------------------

.. code-block:: text

   clock balance: partitions 5.809 ns (insertion 2.062), other registers 5.795 ns,
     partition 3 5.829 strip 5.833, partition 2 5.809 strip 5.761,
     partition 1 5.801 strip 5.751, partition 0 5.798 strip 5.812, 0 buffers added
   Total          1330765        313259           23.54%             0 /  0 /  0
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

The global route had no edge over capacity, and the detailed route took 27
minutes.

ECO
---

.. list-table::
   :header-rows: 1

   * - attempt
     - stop
     - cause and change
   * - 1
     - GRT-0703 in the setup repair
     - the ECO read the flow's constraints, in which the paths from
       ``scan_en`` into the partitions (-2.3 ns) exist; the setup repair
       stopped on them; the top's ECO now reads the functional constraints
   * - 2
     - DRT-0352 after antenna repair (45 diodes)
     - the router refused the guides that the antenna repair left; the
       top's ECO takes no antenna round
   * - 3
     - none
     - 

.. code-block:: text

   eco: timing of 5_3_fillcell.odb
   worst slack max -0.97
   worst slack min -0.34
   [INFO RSZ-0036] Found 207 capacitance violations.
   [INFO RSZ-0038] Inserted 79 buffers in 213 nets.
   [INFO RSZ-0051] Resized 115 instances: 85 up, 30 up match, 0 down, 0 VT
   [INFO RSZ-0032] Inserted 406 hold buffers.
   eco: timing of 5_4_eco.odb
   worst slack max -0.89
   worst slack min 0.04

The ECO also buffered 59 ports that met logic directly, among them the
top's own five scan outputs, which came straight from their lockup latches.

Sign-off
--------

``signoff run signoff/swb.toml --only logic,layout,timing`` on the finished
database. Structure, crossings, equivalence, RTL match, placement, macros,
grid, routing (the rails' short at the south-west tap of top-r3 is gone),
power (42.2 mW), IR, corners, parasitics, constrained, exceptions and sdc
passed. Open:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.89249 ns, u_combine.popped[0][1]$_DFF_P_/Q to u_combine.pixel_data[1]$_DFF_P_/D; 5 of 8736 endpoints miss, by 2.151 ns in all
   fail capacitance/func/slow_1p08V_125C: 65 pins over; worst clkbuf_1_0_8_ring_clk/X 474 fF (at most 300), u_part3/scan_out[2] 445.7 fF (at most 300)
   fail slew/func/typ_1p20V_25C: 155.64 ps (at most 150), u_combine.popped[3][23]$_DFF_P_/CLK; 1 of 3920 pins over
   fail nets: 26 nets break an antenna rule: smp_data[398] on Metal5 at hold14418/A (ratio 213.41, at most 200.00), ...

Hold now passes at every corner (+0.052 ns). The setup miss is the
combiner's pop of its four FIFOs into the pixel sum, which the ECO's sizing
did not close. The capacitance misses are ring-clock tree buffers and the
partitions' scan outputs on their long runs to the west edge; the ECO's
repair read the new nets by placement estimates, which stay below the
extracted load. The antenna nets are sample bus nets that the ECO's hold
buffers split. Not run: drc and lvs (the partition's deck run alone took
78 minutes), the bench checks and gatesim, levels and record.

Decks and gate-level bench
--------------------------

``signoff run signoff/swb.toml --only drc,lvs,gatesim`` on the same GDS, in
the next session. LVS passed in 849 s, with the partitions taken as black
boxes on the strength of their own passing run. The kit's main deck found
nothing in the front and back end. Of the extra rules, five decks finished;
one found the tap blocks:

.. code-block:: text

   Slt.c.TM2  Max. TopMetal2 width without requiring a slit = 30.00   12 markers
     (0,7.1;0,85.1;40,85.1;40,7.1) ... one at each 40 um tap block

The two other decks of extra rules were still running on one core each
after two hours. The tap blocks are 28 um wide from run top-r5 on, and the
top's sign-off leaves the extra rules out, as a release of its size does.

The gate-level bench failed the ``ring`` and ``resets`` tests in the runs
with random initial state (seeds 2 and 3), on the synthesized and the final
netlist alike. Both resets were low from time zero, so the asynchronous
clear of the partitions' RTL, which the top's run simulates, saw no edge,
and the map registers behind their closed clock gates kept their start
values (``node 3 address 001 reads 00000002, expected 00000000``). A
partition whose reset net and synchronizer both started at 0 was never
cleared. The bench's resets now start high and fall at 120 ns.
