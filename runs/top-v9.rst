top-v9: the release run of commit c1b58ba (runs part-v9 and top-v9)
===================================================================

Commit c1b58ba was cloned into a new folder, with ``build/`` a link to an
empty folder, and ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release`` ran
once, from 15:42 to 19:15 (3 h 33 min), beside the record run of the same
commit's top (run top-v8) for its first 90 minutes and beside a CI run from
16:40 to 17:05.

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - partition from RTL to its views
     - 15:42 to 17:09
   * - partition's sign-off with ``--release``
     - 17:10 to 17:43
   * - top's flow from RTL to its views and hand-off files
     - 17:10 to 18:10
   * - top's sign-off with ``--release``
     - 18:10 to 18:29
   * - own checks
     - 18:29 to 19:15

A release run compares its figures with the record, so the record's top
rows had to be in ``runs/signoff.csv`` before the top's sign-off. The
clone was brought to commit 98cb79a at 16:23 and to commit 4415a2b at
17:14, before either level's sign-off began. Those commits changed only
the record, the pending list (emptied), documents, run records and the
run list of the power page in the Makefile, none of which is an input of
a flow stage.

Sign-off
--------

Both levels passed the sign-off command with ``--release``:

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS swb_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS swb: 32 passed; not applicable: frozen, rebuilt

Every figure of both reports equals that of the record runs (part-v6 for
the partition, top-v8 for the top) but the RTL simulation time, so the flow
repeated exactly at 8 threads from a clean clone. The top's ECO inserted
the same 224 hold cells, 112 buffers on partition pins and 348 diodes. In a
release of over 10,000 cells the command did not run the kit's extra DRC
rules at either level; the partition passed them in its record run
(part-v6), and the top's configuration leaves them out in either mode
(``decks.extra_rules`` is false there).

Own checks
----------

``make -k own-checks``, as the last step of the same run, passed every
check with the figures of run top-v8:

.. code-block:: text

   SCAN SHIFT PASS    swb_part 5 chains; swb 25 chains (5 of the top, 20 in the partitions)
   FOURSTATE PASS
   mode   corner  setup WNS   hold WNS
   func   slow        0.000      0.143
   shift  slow        0.370      0.143
   func   fast        2.046      0.046
   shift  fast        5.758      0.046
   FLAT TIMING PASS
   utilization          52.08%  (band 51.5 to 52.5%)
     VDD    1.285 + 8.146 = 9.431 mV (0.786%)
     VSS    1.371 + 6.678 = 8.049 mV (0.671%)
   POWER MARGIN PASS
   CHECK_VIEWS PASS, tolerance 0.001 ns
   294 markers at metal ratios up to 220 accepted, worst Ant.b_Metal4 207.0
   ANTENNA STRICT PASS: swb, 31 rules, 294 markers accepted

The worst strap (the top's Metal1 VSS rail at (1,723.7, 1,776.6), 42.3%)
and the worst via (the TopVia2 array at (6,772.7, 1,666.1), 5.1%) are
those of run top-v8. The layout picture drawn from this run's top database
is byte for byte the one drawn from run top-v8 (``runs/swb_routed.png``).
