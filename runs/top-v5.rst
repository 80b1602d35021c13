top-v5: the release run of commit e907e10 (runs part-v5 and top-v5)
====================================================================

Commit e907e10 was cloned into a new folder, with ``build/`` a link to an
empty folder, and ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release`` ran
once, from 07:56 to 12:19 (4 h 22 min), beside the record run of the same commit
(run top-v4) for its first three hours. The partition went from RTL to its
views by 09:50, and the top's flow ran from 09:57 to 10:53 beside the
partition's sign-off.

A release run compares its figures with the record, so the record run's
top rows had to be in ``runs/signoff.csv`` before the top's sign-off began.
The clone was therefore brought to commits 71ee4a8 and 9d46ba2 at 10:47,
while the top's flow was in its ECO. Those commits changed only the
record, the pending list, documents and run records, none of which is an
input of a flow stage. The partition's sign-off had already begun on the
record of run part-v3, which run part-v4 rewrote unchanged.

Sign-off
--------

Both levels passed the sign-off command with ``--release``:

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS swb_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS swb: 32 passed; not applicable: frozen, rebuilt

Every figure of both reports equals that of the record run (runs part-v4
and top-v4) but the RTL simulation time, so the flow repeated exactly at
8 threads from a clean clone. In a release of over 10,000 cells the
command did not run the kit's extra DRC rules, with which the partition's
DRC took 100 minutes in the record run against 15 here, and it checked no
density.

Own checks
----------

The own checks gave the figures of the record run:

.. code-block:: text

   SCAN SHIFT PASS                      (both levels, 5 and 25 chains)
   FOURSTATE PASS
   FLAT TIMING PASS                     (setup 0.000 ns func, hold +0.047 ns fast)
   utilization          52.08%  (band 51.5 to 52.5%)
     VDD    1.285 + 8.145 = 9.430 mV (0.786%)
     VSS    1.371 + 6.676 = 8.048 mV (0.671%)
   POWER MARGIN PASS
   CHECK_VIEWS PASS, tolerance 0.001 ns
   ANTENNA STRICT FAIL: 12 markers in swb (Ant.b_Metal2 2, Ant.b_Metal3 2, Ant.b_Metal4 2,
   Ant.b_Metal5 2, Ant.b_TopMetal1 2, Ant.b_TopMetal2 2)

The stricter antenna reading failed on the gate of run top-v4,
``hold14511`` on partition 0's ``ps_data[6]`` at a ratio of 433.8 (see run
record top-v4 for its cause), so ``make signoff`` ended with an error.


The pending list held one row throughout, the stricter antenna reading,
which is the project's own check and not one of the command's. The
command's verdict does not cover it, and the requirements sign the design
off only when the own checks pass as well, so release 1.0 stays open on
that one gate.
