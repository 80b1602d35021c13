top-eco1-v1: the first release run of 1.1 (runs part-eco1-v1 and top-eco1-v1)
==============================================================================

The checkout was cloned into a new folder, with ``build/`` a link to an
empty folder, and ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release`` was
started on it. It did not complete in one run, so it is not the release
run of 1.1.

At commit c22d74d it stopped at once:

.. code-block:: text

   FileNotFoundError: [Errno 2] No such file or directory: 'build/swb_part/stamps/final.hash'
   make: *** [flow/eco1/eco1.mk:82: build/swb_part_eco1/stamps/eco.hash] Error 1

The partition ECO's stage hash reads the release partition's final stamp,
but waited only for the stamp of the ECO's synthesis, and in a cache the
stamp had always been there. Commit 616c839 makes each ECO stage's hash
wait for the release level that it reads (and the top's ECO synthesis for
the release top), and commit cfec91d builds the release top beside the
partition's ECO and the top's ECO beside the partition's sign-off. The
folder was emptied and the run started again at commit cfec91d, at 09:38,
beside the top's record run (top-eco1-t2) and, for 15 minutes, a CI run.

.. list-table::
   :header-rows: 1

   * - step
     - ended
   * - partition of release 1.0, from RTL to its views
     - 11:06
   * - partition ECO, sizing step included (47 minutes)
     - 11:53
   * - partition ECO's final, GDS and views
     - 11:59
   * - top of release 1.0, to its final database
     - 11:55
   * - top ECO and its views
     - 12:12
   * - partition sign-off with ``--release``
     - 12:20

The partition's sign-off then failed on every check that runs the bench:

.. code-block:: text

   ERROR bench        0 of 1 items passed, 0 s
           error run: the design's bench: there is no file build/eco1/tb/swb_tb.sv
   FAIL  record       13 of 14 items passed, 0 s
           fail measured: 3 recorded figures were not measured: bench_frame_cycles, bench_mute_frame_cycles, power_mw
   SIGNOFF FAIL swb_part_eco1 (not signed off): 23 passed; failed: design, bench, coverage, mutants, gatesim, power, ir, record

The flow makes only the patched RTL under ``build/eco1``, and the patched
bench was made only by the CI target and the four-state check, which had
always run first in the cache. Commit f38e7d1 makes both ECO sign-off
targets make the patched bench. Every other check passed, and the
partition's recorded figures that were measured equal those of the record
run part-eco1-t7 exactly (setup +0.045218 ns, hold +0.050406 ns, 543 cells
added, 14 resized, 1,512 nets rerouted), so the ECO, the sizing step
included, rebuilds the same database from an empty folder.

The run was stopped at about 12:25, during the stricter antenna reading of the
top. ``make signoff`` was then run again in the same folder at commit
f38e7d1, with every stage's database in place.

The second ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release`` in the same
folder ran from 12:26 to 14:02. No flow stage ran again, since every
stage's inputs were unchanged; the hand-off views were written again, the
partition's twice at once (the partition's sign-off target and the top's
hand-off target both ask for them), and then once more each level before
the top's sign-off.

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS swb_part_eco1: 31 passed; not applicable: rebuilt, levels, faults
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS swb_eco1: 33 passed; not applicable: rebuilt
   ANTENNA STRICT PASS: swb, 31 rules, 302 markers accepted
   SCAN SHIFT PASS (both levels), FOURSTATE PASS, FLAT TIMING PASS, UTILIZATION PASS,
   POWER MARGIN PASS, CHECK_VIEWS PASS, CLOCK SPREAD PASS

Both levels passed with ``--release``, with the record runs' figures, and
every own check passed, on databases built from an empty folder. Because
the command ran twice and the Makefile changed between the two, this is
not the release run of 1.1. The next release run should also write each
level's hand-off views once: the double write of the partition's views is
a race on ``build/handoff/swb_part``, which the views check after it did not
fault here.
