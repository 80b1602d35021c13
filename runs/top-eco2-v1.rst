top-eco2-v1: the release run of 1.2, one clean-clone build in two sessions (runs part-eco2-v1 and top-eco2-v1)
==============================================================================================================

First part
----------

Commit f72d533 was cloned into a new folder, with ``build/`` a link to an
empty folder, and ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release`` was
started on it at 14:59, first in the session. At 15:22 the clone was
fast-forwarded to commit 86506e3, which changes only the README, run
records and ``runs/signoff.csv`` (the top's figures of run top-eco2-f1,
against which the top's sign-off compares); no stage had read any of them,
and neither level's sign-off had begun.

Beside it ran, in the checkout's own cache: from 15:00 to 15:19 the top's
figures run top-eco2-f1 (3 jobs), and from 15:12 the top's DRC with the
kit's extra rules (run top-eco2-drc, 4 jobs, at the lowest priority). From
15:29 the DRC held four decks, from 16:34 two, and from 19:46 one, each on
one core. The load stood at 4 to 12 on 15 cores while the partition of 1.0
was built, and at about 15 once the top of 1.0 and ECO 1's partition ran
side by side.

.. list-table::
   :header-rows: 1

   * - step
     - ended
     - third release attempt of 1.1 (top-eco1-v3), same machine
   * - partition of release 1.0: synthesis, floorplan, placement, clock tree
     - 15:06, 15:07, 15:19, 15:26 (27 min)
     - 19 min
   * - the same: route (global 34 min, detailed with its antenna rounds 1 h 28 min)
     - 17:28
     - 1 h 32 min
   * - the same: ECO stage, final, GDS, views
     - 18:18, 18:25, 18:26, 18:32 (3 h 33 min from the start)
     - 2 h 39 min from the start
   * - top of release 1.0: synthesis, floorplan, placement, clock tree
     - 18:34, 18:35, 18:40, 18:43
     - 
   * - the same: route
     - 19:59
     - 
   * - partition ECO 1: synthesis; its ECO script and sizing step
     - 18:40; the ECO script 20:05 (1 h 25 min); the sizing step running from 20:07
     - 
   * - state at the stop
     - the top of 1.0 in its ECO stage (from 19:59), ECO 1's partition in its sizing step (from 20:07); ECO 2, both sign-off runs and the own checks not begun
     - 

The run was stopped with the session's landing at about 20:45, 5 h 46 min
after its start. Every stage that ended was the content-hashed stage of
the committed flow, built from an empty folder; none failed. The stages
running at the stop (the top's ECO stage and ECO 1's partition ECO stage)
left no done stamp, so a later command runs them again from their start.

On this machine the partition of 1.0 took 3 h 33 min to its views, against
1 h 28 min on the machine of the first release attempt of 1.1 (run record
top-eco1-v1) and 2 h 39 min in the third attempt, which ran on this
machine beside the record runs of 1.2. The steps on the release's longest
path after it, from the same runs, are the top of 1.0 (about 1 h 45 min),
the top's ECO 1 and ECO 2 with their final databases, GDS and views
(about 1 h 10 min), the top's sign-off (about 1 h without the extra rules)
and the own checks (about 20 min). At this pace the whole run needs about
seven and a half hours (an estimate from those times), more than the six
hours before a session here must land, even when it starts first and runs
alone.

Second part
-----------

In the next session, on the same machine, the clone was fast-forwarded to
commit 0b68d4e, which changes only the README and run records (no file
that a stage hashes or a check reads), and the same command, ``make signoff
NUM_CORES=8 SIGNOFF_FLAGS=--release``, was started in the same folder at
21:23, first in the session and alone on the machine. Make checked every
stage's content hash against its inputs: the partition of 1.0 (every
stage to its views) and the top of 1.0 to its route were taken as built,
and the two stages stopped in the first part ran again from their start.
The partition of 1.0 built in this way is the same database as the one
built in the checkout's own cache two sessions before (``6_final.odb``,
``6_final.v``, ``5_route.odb`` and the slow view are equal byte for byte;
the GDS differs only in its time stamps), so the reuse gives what one
uninterrupted command would.

.. list-table::
   :header-rows: 1

   * - step
     - ended
   * - top of release 1.0: ECO stage, final
     - 21:55, 21:58
   * - partition ECO 1: ECO stage (script 21:24 to 22:28, sizing step to 22:54), final, GDS, views
     - 22:57, 23:04, 23:04, 23:08
   * - partition ECO 2 (the copies of 1.1's files), its hand-off views
     - 23:08, 23:15
   * - top ECO 1: synthesis, ECO stage, final
     - 23:15, 23:30, 23:33
   * - top ECO 2: synthesis, ECO stage, final, GDS, views, hand-off views
     - 23:33, 23:52, 23:56, 23:56, 23:58, 00:04
   * - sign-off of ``swb_part_eco2`` (``--release``, 6 jobs)
     - 23:15 to 00:03: SIGNOFF PASS, 31 checks passed; not applicable: rebuilt, levels, faults
   * - stricter antenna reading of the top's GDS
     - 00:04 to 00:52: ANTENNA STRICT PASS, 31 rules, 302 markers accepted
   * - sign-off of ``swb_eco2`` (``--release``, 6 jobs)
     - 00:52 to 01:39: SIGNOFF PASS, 33 checks passed; not applicable: rebuilt
   * - own checks
     - 01:39 to 02:11: every one PASS (below)

The command ended at 02:11 with no failed target, 4 h 48 min after the
second start: 10 h 34 min of running in both parts, of which about 2 h
went to the work of the two stages stopped at the first landing, which ran
again from their start.

Sign-off, as the command printed it:

.. code-block:: text

   SIGNOFF PASS swb_part_eco2: 31 passed; not applicable: rebuilt, levels, faults
   figures: bench_frame_cycles=1253 bench_mute_frame_cycles=9252 synth_cells=61546 die_area_um2=2.8091e+06
     core_area_um2=2.7803e+06 cell_area_um2=1.0932e+06 wire_length_um=3.4313e+06 power_mw=63.972
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS swb_eco2: 33 passed; not applicable: rebuilt
   figures: bench_frame_cycles=1253 bench_mute_frame_cycles=9252 synth_cells=17021 die_area_um2=1.6499e+07
     core_area_um2=1.6168e+07 cell_area_um2=5.7682e+05 wire_length_um=2.4053e+06 power_mw=303.23
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       1 of 1 items passed, 12 s
   PASS  record       17 of 17 items passed, 0 s

Both reports carry ``release: true``, and both record checks compared
every recorded figure with ``runs/signoff.csv``. The figures equal the
record in every digit that it holds: partition setup +0.045218 ns, hold
+0.050406 ns, 63.972 mW, 543 cells added, 14 resized, 0 moved, 1,512
nets rerouted; top setup 0.000 ns (the lockup latch), hold +0.04645 ns,
303.235 mW, 42 cells added, 175 nets rerouted, 0 router and 0 DRC
violations. The kit's extra DRC rules did not run, since ``--release``
leaves them out at each level over 10,000 cells.

Own checks, in the order that ``make signoff`` ran them:

.. code-block:: text

   ANTENNA STRICT PASS: swb, 31 rules, 302 markers accepted
     302 markers at metal ratios up to 220 accepted, worst Ant.b_Metal4 207.0
   SCAN SHIFT PASS                      (partition, then the top's 25 chains)
   FOURSTATE PASS
   worst setup slack flip-flops and macros       latch to port
   mode   corner              top     flat        top     flat
   func   slow              0.214    0.045      0.440    0.498
   shift  slow              2.129    0.208     13.209   13.316
   func   fast              2.943    2.882      2.205    2.266
   shift  fast              6.436    5.693     14.727   14.788
   FLAT TIMING PASS
   utilization          52.60%  (band 51.5 to 53.1%)
   UTILIZATION PASS
   both levels at 1.25 x peak, against 2.0% of 1.2 V:
     VDD    1.287 + 8.240 = 9.527 mV (0.794%)
     VSS    1.383 + 6.752 = 8.135 mV (0.678%)
   POWER MARGIN PASS
   CHECK_VIEWS PASS, tolerance 0.001 ns
   swb_part largest skew of registers 0.523265 ns (clk, slow), sign-off clock_skew_ns 0.523265 ns over its sessions
   swb      largest skew of registers 1.414290 ns (clk, slow), sign-off clock_skew_ns 1.414290 ns over its sessions
   CLOCK SPREAD PASS
   read data load swb_part slow: worst 0.0524 pF at u_bank0/u_macro/A_DOUT[33], limit 0.064 pF: PASS
   read data load swb slow: worst 0.0335 pF at u_iqbuf.u_iq1.u_macro/A_DOUT[3], limit 0.064 pF: PASS
   MACRO PIN LOAD PASS
   FILES EQUAL PASS: swb_part_eco2, 13 files equal to build/swb_part_eco1/flow/results/ihp-sg13g2/swb_part/base

The worst current density at 1.25 times peak is the top's Metal1 VSS
strap at (1723.71, 1776.60), 42.8% of 70% of the DC limit; the worst via
is the partition's VSS stack at (886.80, 971.46), 5.7% of 70% of the DC
limit (4.0% of the limit itself).

What this run is and is not. The build began in an empty folder of a
clean clone and every result of 1.2 came from the committed flow's
content-hashed stages, with no file of the checkout's own cache. It is
not one uninterrupted command: the first session's landing stopped it,
and the second start reused the stages that had ended. On this machine
the whole chain needs about 8 h 30 min of running, more than a session has
before it must land, so one uninterrupted command has not run here. The
earlier case in which a second ``make signoff`` in one folder was not
counted as a release run (run record top-eco1-v1) differs in that its
first command failed and the flow was changed between the two; here no
target failed and no file read by a stage or a check changed.
