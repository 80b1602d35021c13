top-v2: the second release run (runs part-v2 and top-v2)
=========================================================

Commit 46e3605 was cloned into a new folder under the workspace, with
``build/`` a link to an empty folder, and ``make signoff NUM_CORES=8
SIGNOFF_FLAGS=--release`` ran once, from 01:29 to 05:27 (3 h 58 min). The partition
went from RTL to its views in 1 h 33 min, the top's flow took 58 min beside
the partition's sign-off, and the top's sign-off and the own checks
followed.

The commit holds three fixes for the misses of run top-v1:

- The partition puts a diode beside each gate behind an input pin and each
  driver of an output pin before its global route (254 diodes,
  ``flow/swb_part/pre_global_route.tcl``).
- The partition's ECO repairs slew with a 20% margin. The ECO's route had
  lengthened the net from a ``nor3_1`` in the capture unit to a clock-gate
  enable 640 um away from 112 to 130 fF, which took its slew from 2.22 ns
  to 2.55 ns against 2.507 ns.
- The top's ECO repairs setup to 0.3 ns wherever the worst slack is under
  that, keeps the nets on partition pins out of that repair, and puts a
  ``buf_4`` beside a cell that drives a path short of the margin at more
  than 0.6 ns of slew (runs top-e1 and top-e2).

Verdicts
--------

Every check of the sign-off command passed at both levels but one figure
of the partition's record. The other failures are rows of the pending list
that the commit still held for run top-v1's misses, which now pass, and
the top's check of levels, which fails with the partition's verdict:

.. code-block:: text

   FAIL  electrical   19 of 21 items passed
         fail pending/slew/func/slow_1p08V_125C: nothing fails under the pending row
         swb_part:electrical:slew/func/slow_1p08V_125C: remove the row
   FAIL  record       15 of 16 items passed
         fail excepted_endpoints: 8204, recorded as 8190 (within 0.02)
   SIGNOFF FAIL swb_part (not signed off): 28 passed; failed: electrical, record

   FAIL  slack        39 of 40 items passed
         fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row
         swb:slack:setup/func/slow_1p08V_125C: remove the row
   FAIL  levels       fail swb_part: build/signoff/swb_part/report.json says FAIL
   FAIL  record       16 of 18 items passed
         fail pending/excepted_endpoints: nothing fails under the pending row
         swb:record:excepted_endpoints: remove the row
   SIGNOFF FAIL swb (not signed off): 29 passed; failed: slack, levels, record

The count of endpoints under timing exceptions moves with the layout
(8,190 in run part-e5, 8,212 in part-v1, 8,204 here), and the record holds
it exactly. A release
run therefore compares against figures recorded by an earlier run of the
same commit, which run part-v3 and top-v3 provide.

Own checks: scan shift through all 5 and 25 chains, the four-state run,
flat timing (setup 0.000 ns at the lockup latches in ``func`` and
+0.327 ns in ``shift``, hold +0.036 ns at the fast corner), utilization
52.12%, the power margin (VDD 0.786% and VSS 0.671% with both levels at
1.25 times peak) and the hand-off views passed. The stricter antenna
reading of the top's GDS failed on two gates, down from 148 markers in
run top-v1, and no partition input is among them:

.. code-block:: text

   296 markers at metal ratios up to 220 accepted, worst Ant.b_Metal4 207.0
   Ant.b_Metal2 at gate (857.42,1713.145;...): sum_m1_m2 340.6
   Ant.b_Metal3 at gate (4248.14,1709.15;...): sum_m1_m3 315.4
   ANTENNA STRICT FAIL: 22 markers in swb (Ant.b_Metal2 2, Ant.b_Metal3 4, Ant.b_Metal4 4,
   Ant.b_Metal5 4, Ant.b_TopMetal1 4, Ant.b_TopMetal2 4)

Both are hold cells of the top on partition outputs in the strip,
``hold14410`` on partition 0's ``ps_data[6]`` (the pin of run top-v1's
marker) and ``hold14483`` on partition 2's ``ps_data[18]``. The partition's
pre-route hook had put a diode beside each output driver, but its ECO then
buffered every output port again, because the output port buffering took
that diode for logic on the port's net. The new buffers stand at the
nearest row, 211 um below the pins, so the partition's wire up to each pin
had no diode. Commit 5590502 leaves a port whose net holds only its driver
and diodes unbuffered.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - part-v1
     - part-v2
     - top-v1
     - top-v2
   * - setup, slow corner, ``func``
     - +0.143 ns
     - +0.041 ns
     - -0.209 ns
     - 0.000 ns (lockup latches)
   * - hold, fast corner
     - +0.034 ns
     - +0.042 ns
     - +0.011 ns
     - +0.036 ns
   * - standard cell area
     - 1,082,587 um2
     - 1,083,220 um2
     - 580,069 um2
     - 572,819 um2
   * - power at peak
     - 63.2 mW
     - 63.2 mW
     - 300.6 mW
     - 300.2 mW
   * - IR drop at peak, VDD
     - 0.092%
     - 0.091%
     - 0.544%
     - 0.543%
   * - antenna markers over 220, stricter reading
     -
     -
     - 148
     - 22 (two gates)

The top's ECO found no cell to buffer under its slew rule in this run:
its input read 0.000 ns (the lockup latches), and its setup repair worked
on the 13 endpoints under its margin.
