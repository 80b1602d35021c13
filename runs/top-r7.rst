top-r7: the combiner tree routed, with its ECO
==============================================

``make swb-handoff`` at 8 threads on the views of run part-e5, flow of
commit 6393482 with the top's ECO back in (``ECO_LEVELS``), the staggered
taps, a 35% capacitance margin at placement and a 25% margin in the ECO.
Then ``signoff run signoff/swb.toml -j 6`` without ``--record``, while the
partition's own sign-off was still running.

Route and ECO
-------------

Global route left no edge over capacity. The detailed route converged in
about 10 minutes, and the flow's antenna repair took two rounds. The ECO
took 6 minutes, against the stalled route of run top-r5:

.. code-block:: text

   eco: timing as read
   worst slack max 0.00
   worst slack min -0.04
   [INFO RSZ-0036] Found 291 capacitance violations.
   [INFO RSZ-0032] Inserted 71 hold buffers.
   eco: 25 diodes on 709 changed nets
   eco: 355 new or resized cells, 709 nets to route again
   [INFO DRT-0199]   Number of violations = 0.
   eco: timing of 5_4_eco.odb
   worst slack max 0.00
   worst slack min 0.04

A trial of the same flow on the views of run part-e3 had put a diode on
every input of each long net, and a ring register then drove 16 pins
against the library's fanout limit of 8. The ECO now stops at 8 loads a
net.

Sign-off
--------

.. code-block:: text

   FAIL  slack        39 of 40 items passed
        fail pending/*: nothing fails under the pending row swb:slack: remove the row
   OPEN  electrical   11 of 19 items passed
        fail capacitance/func/slow_1p08V_125C: 26 pins over; worst place11676/X 391 fF (at most 300)
        fail slew/func/slow_1p08V_125C: 2 pins over; worst u_iqbuf.u_iq0.u_macro/A_DIN[51] 0.7028 ns (at most 0.5952)
   FAIL  antenna      0 of 1 items passed
        fail nets: 4 nets break an antenna rule: smp_data[283] on Metal5 at hold14748/A (ratio 256.46, at most 200.00), ...
   FAIL  ir           2 of 3 items passed
        fail pending/*: nothing fails under the pending row swb:ir: remove the row

Every setup and hold item passed in both modes at every corner, so the
combiner tree and the ECO together closed the timing that run top-r5
missed by 0.495 ns and 0.194 ns. The IR drop passed too, but the run read
each partition's power as 0, because the partition's own sign-off, whose
report the top takes the partitions' power from, was running at the time
(1.11 mV on VDD). The top's figure with the partitions' power is that of
run top-r8. Equivalence, crossings, clocks, the gate-level bench, coverage
and mutants passed.

What was left:

* 26 capacitance misses, all on ``sg13g2_buf_2`` repeaters of the
  placement repair that stood 1.0 to 1.3 mm apart and drove 310 to
  391 fF once routed. The ECO resized drivers but did not split these
  wires, and asked to split them (``repair_design -max_wire_length``) it
  stopped with ``EST-0104 inconsistent parasitics state`` on the extracted
  parasitics it had read; a second ECO round on the first round's
  extraction stopped the same way. The placement repair now buffers with
  a 60% margin instead of 35%.
* Two IQ SRAM data inputs at 0.70 ns of slew against 0.595 ns, which the
  ECO's repair at a 10% margin left as they were. With a 30% margin the ECO
  stopped with the same ``EST-0104`` (run top-r8), since it then buffers
  routed nets. These inputs stayed over the limit until the ECO sized their
  drivers to ``buf_4`` in run top-r10.
* Four antenna nets, each a sample-bus port net ending on a hold cell that
  the ECO put between the port and its buffer. The top's ECO now takes the
  antenna rounds that the partition's takes, since the router no longer
  meets the congestion that made it refuse the repair's guides in run
  top-r4.

The run was stopped in its DRC, LVS and levels checks to make room for run
top-r8, so those were not judged on this database.
