top-f1: make signoff from a clean checkout (runs part-f1 and top-f1)
=====================================================================

Commit f1246aa was cloned into a new folder whose ``build/`` was a link to
an empty folder, and ``make signoff NUM_CORES=8 SIGNOFF_JOBS=6`` was run
once. It built the partition from RTL to GDS with its ECO and its views
(run part-f1), then ran the partition's sign-off while it built the top on
those views (run top-f1), then the top's sign-off and the project's own
checks. It took 3 h 37 min, with nothing reused.

.. list-table::
   :header-rows: 1

   * - step
     - minutes
   * - partition synthesis, floorplan, placement, clock tree
     - 14
   * - partition route (detailed route 26 min)
     - 67
   * - partition ECO, finish, GDS, views
     - 31
   * - partition sign-off (DRC 81 min), beside the top's flow (49 min)
     - 82
   * - top sign-off
     - 16
   * - own checks
     - 7

Both verdicts:

.. code-block:: text

   SIGNOFF PASS swb_part: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS swb: 31 passed; not applicable: lock, frozen, rebuilt

and the own checks:

.. code-block:: text

   SCAN SHIFT PASS      (swb_part, 5 chains)
   SCAN SHIFT PASS      (swb, 25 chains)
   FOURSTATE PASS
   FLAT TIMING PASS
   UTILIZATION PASS
   POWER MARGIN PASS

Every figure of both sign-off reports equals that of the recorded runs
part-e5 and top-r10 except the RTL simulation time (25.5 s against 24.8 s
at the partition, 18.1 s against 19.0 s at the top). The ECO logs print the
same lines, and the top's layout picture drawn from the new database is
byte for byte the one of run top-r10. The stage stamps that were brought
up to date by hand after run part-e5 therefore stood for the same flow.

.. list-table::
   :header-rows: 1

   * - figure
     - part-f1
     - top-f1
   * - setup, slow corner, ``func`` and ``shift``
     - +0.025, +0.174 ns
     - 0.000 (lockup latch), +1.715 ns
   * - hold, fast and slow corner
     - +0.017, +0.172 ns
     - +0.018, +0.130 ns
   * - flat setup and hold across the hierarchy
     -
     - 0.000 and +0.174 ns, +0.018 and +0.130 ns
   * - die area, utilization
     - 2,809,107 um2, 52.08%
     - 16,498,764 um2
   * - power at peak
     - 63.2 mW
     - 300.4 mW
   * - IR drop at peak, VDD
     - 1.003 mV (0.084%)
     - 6.518 mV (0.543%)
   * - both levels at 1.25 times peak, VDD and VSS
     -
     - 0.783%, 0.654%
   * - DRC, LVS, antennas
     - clean
     - clean

What was not judged: the clone stood outside the project's workspace, so
the sign-off command found no lock folder to compare (``lock``, not
applicable at both levels). The hand-off views of commit f1246aa were
written by its own rule. The hand-off rule and ``make check-views`` of
commit 39abde2, which change no stage, were run afterwards on the same
build (see below).

Hand-off views on the same build
--------------------------------

With the clone brought to commit 39abde2, ``make handoff`` and ``make
check-views`` ran on the build of this run and reran no stage (5 min and
8 min):

.. code-block:: text

   PASS swb lef outline: 6840 x 2412.1 um, notch from (1730, 1802.1) obstructed on 7 routing layers in the database
   PASS swb lef pins: 692 signal pins, each on its edge
   PASS swb liberty func slow: 2428 arcs, largest deviation ... rising_edge 0.238 ps
   PASS swb liberty shift slow: 2430 arcs, largest deviation ... rising_edge 0.239 ps
   CHECK_VIEWS PASS, tolerance 0.001 ns
