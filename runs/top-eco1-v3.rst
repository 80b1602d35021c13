top-eco1-v3: the third release run of 1.1, stopped (runs part-eco1-v3 and top-eco1-v3)
========================================================================================

Commit 9db26a7 was cloned into a new folder, with ``build/`` a link to an
empty folder, and ``make signoff-1.1 NUM_CORES=8 SIGNOFF_FLAGS=--release``
was started on it at 02:40. The machine was the one of the previous
session, with that session's cache.

Beside it ran, in the checkout's own cache: from 02:41 to 02:59 the ECO 2
stages of the top at 8 threads (run eco2-t3), from 02:59 the partition's
1.2 hand-off views and its record sign-off (run part-eco2-t1), from 05:24
the top's record sign-off (run top-eco2-t3) and from 05:50 a second record
sign-off of the partition (run part-eco2-t2). From 05:30 on, the load
stood at 24 to 28 on 15 cores.

.. list-table::
   :header-rows: 1

   * - step
     - ended
   * - partition of release 1.0: synthesis, floorplan, placement
     - 02:46, 02:46, 02:55
   * - the same: clock tree, route (global and detailed)
     - 02:59, 04:31
   * - the same: ECO stage, final, GDS, views
     - 05:11, 05:15, 05:16, 05:19
   * - top of release 1.0: synthesis, floorplan, placement, clock tree
     - 05:20, 05:20, 05:23, 05:25
   * - top of release 1.0: detailed route
     - not ended; running for 40 minutes at the stop
   * - partition ECO 1: synthesis; its ECO script
     - 05:24; running for 42 minutes at the stop

The run was stopped at 06:06. From the state of each step and the times of
the attempts before (run records top-eco1-v1 and top-eco1-v2), the rest,
the top's route, both ECOs, the hand-off views, both sign-off runs and the
own checks, needed at least two and a half more hours at that load, past
the session's landing time. The machine was given to the record runs of
1.2 instead (run record top-eco2), which a release run of 1.2 needs first.

The partition of 1.0 took 2 h 39 min from RTL to its views, against
1 h 28 min beside one other run (top-eco1-v1) and 3 h 02 min beside
several (top-eco1-v2). The release run of 1.1 needs the machine to itself
from its start to its end: no record run, trial or CI run beside it.
