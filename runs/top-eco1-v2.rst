top-eco1-v2: the second release run of 1.1 (runs part-eco1-v2 and top-eco1-v2)
================================================================================

Commit 5fde908 was cloned into a new folder on a new machine, with
``build/`` a link to an empty folder, and ``make signoff NUM_CORES=8
SIGNOFF_FLAGS=--release`` was started on it at 20:28. For its first three
hours other jobs ran beside it (Verilator builds and bench runs of the
ECO 2 phase, a Yosys equivalence proof), from 01:02 the ECO 2 runs eco2-t1
and eco2-t2 on 4 threads, and from 01:36 a CI run. The run was stopped with the session
at about 02:15, in the partition's sign-off, so it is not the release run
of 1.1.

.. list-table::
   :header-rows: 1

   * - step
     - ended
     - first attempt (top-eco1-v1)
   * - partition of release 1.0, from RTL to its views
     - 23:30 (3 h 02 min; global route 30 min, detailed route with two
       antenna rounds 1 h 18 min, the ECO stage 38 min)
     - 1 h 28 min
   * - top of release 1.0, to its final database
     - 00:58 (1 h 28 min)
     - 49 min
   * - partition ECO, sizing step included
     - 00:54 (1 h 19 min)
     - 47 min
   * - partition ECO's final, GDS and views
     - 01:07
     - 6 min
   * - partition's hand-off views
     - 01:24
     -
   * - top ECO, to its final database
     - 01:35
     - 13 min
   * - partition sign-off with ``--release``
     - not reached its end; by 02:06, 27 checks had passed and none had
       failed (lock, design, size, structure, equiv, crossings, bench,
       antenna, grid, placement, frozen, coverage, macros, routing,
       parasitics, electrical, slack, corners, constrained, clocks,
       exceptions, sdc, power, drc, rtl, ir, lvs), with gatesim, mutants
       and record still running
     - 21 min

Every stage took about twice as long as in the first attempt, which ran
beside one other run. At that rate the whole release run needs about seven
hours, so it must start first in a session and run alone on the machine,
with nothing else of the session beside it until it ends.

The partition's ECO rebuilt the same database as the record run: its read
data loads, read from the ECO's extraction by ``scripts/macro_pin_load.tcl``
for release 1.2 (run record top-eco2), equal those of release 1.0's
partition (worst 52.4 fF at ``u_bank0/u_macro/A_DOUT[33]``).
