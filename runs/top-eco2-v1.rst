top-eco2-v1: the first release run of 1.2, stopped (runs part-eco2-v1 and top-eco2-v1)
=======================================================================================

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

The run was stopped with the session's landing at about 20:45, 5 h 46 min after its start, so it is not
the release run of 1.2. Every stage that ended was the content-hashed
stage of the committed flow, built from an empty folder; none failed.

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
