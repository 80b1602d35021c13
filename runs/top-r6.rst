top-r6: the top with the combiner tree
======================================

The combiner of run top-r5 missed setup by 0.495 ns on its pair sums,
because the placer drew each of its four FIFOs toward its partition, and
it crowded the strip's inside corner, where global route left 155 edges
over capacity. The combiner is now a tree of two pair stages and a final
stage (Implementation plan, Combiner), and the top was tried to global
route before a full run.

Trial to global route (top-t1)
------------------------------

The flow of commit 872445d on the views of run part-e2, 6 threads, in a
build folder of its own. Synthesis to global route took 10 minutes.

.. code-block:: text

   clock spine: 199 sinks of u_combine.u_stage_b on clk_spine_strip_2_clk
   clock spine: 180 sinks of u_combine.u_stage_c on clk_spine_reg_root_clk
   clock spine: 198 sinks of u_combine.u_stage_a on clk_spine_reg_root_clk
   clock balance: partitions 5.747 ns (insertion 2.061), other registers 5.742 ns,
     partition 2 5.762 strip 5.721, partition 0 5.741 strip 5.783, 0 buffers added
   [INFO RSZ-0032] Inserted 554 hold buffers.
   Metal3          284703        116775           41.02%             0 /  0 /  0
   Metal5          523632        129573           24.75%             0 /  0 /  0
   Total          1330084        325349           24.46%             0 /  0 /  0

Global route left no edge over capacity, against 155 in run top-r5. After
the tree only the flow's own ``scan_en`` paths into the partitions missed
setup (-1.50 ns); they exist in neither sign-off mode, which holds
``scan_en`` by case analysis. Stage A lay mostly in the short arm above the
corner and went whole onto the root of the top's other registers, stage B
onto partition 2's strip tap.

Clock spine at 700 um (top-t2)
------------------------------

The tree of run top-t1 was built again with the spine's buffers 700 um
apart instead of 425 um. The partitions' clock arrived 0.22 ns earlier
(5.526 ns against 5.747 ns), with 20 spine buffers instead of 31. Each hop
of the spine takes 0.25 to 0.28 ns, about 0.42 ns a millimetre, and the
path from the west edge's port to the farthest partition is about 6 mm
whichever way the tree is drawn, so the latency is set by the wire. The
saving is 11 ps of derate on each side of a path, against a higher clock
slew on every hop, and the 425 um pitch was kept.

Grid trials (top-g1 to top-g4)
------------------------------

Run top-r5 dropped 15.1 mV on VDD at peak, against the top's share of
9.6 mV. The drop was read with OpenROAD's ``analyze_power_grid``, the
solver that sign-off uses, on placed databases of the trial, with each
partition at its peak of 63.2 mW, the IQ SRAMs at 5 mW each and the six
taps of each rail as sources, and the top's own cells left out. On the
routed database of run top-r5 the same set-up read 15.2 mV where sign-off
read 15.1 mV.

.. list-table::
   :header-rows: 1

   * - trial
     - grid
     - VDD
     - VSS
   * - top-t1
     - TopMetal2 straps 24 um instead of 18 um, taps as in run top-r5
     - 11.7 mV
     - 
   * - top-g1
     - and TopMetal1 spreaders 8 um instead of 4 um
     - 10.7 mV
     - 
   * - top-g2
     - and staggered taps on three straps
     - 5.8 mV
     - 4.6 mV
   * - top-g3
     - staggered taps on three straps, spreaders 4 um
     - 6.0 mV
     - 4.8 mV
   * - top-g4
     - staggered taps on two straps, spreaders 4 um
     - 11.3 mV
     - 5.6 mV

The largest current of run top-r5 was 73 mA in one TopMetal2 strap at the
south-west tap. The taps stood side by side along the straps, so the inner
rail's block cut the outer rail's second strap, and the outer rail's tap
fed one strap only. Staggered along the edge, each block joins three straps
of its rail and cuts none that the other rail's tap feeds. The grid of
top-g3 is built, and the sign-off sources moved to its blocks.

Full run stopped (top-r6)
-------------------------

``make swb-handoff`` at 8 threads on the views of run part-e3, flow of
commit 3a7fe5f. Global route again left no edge over capacity, and the
detailed route converged to no violation in 7 minutes. The flow's antenna
repair then inserted 218 diodes, and the run was stopped in the detailed
route that followed, because the partition's views were being replaced
(run part-e4).
