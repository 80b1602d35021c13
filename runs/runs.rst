Runs
====

Timing is setup at the slow corner with 5% derates and 260 ps of
uncertainty, and hold over both corners. Overflow is that of global
routing. Area is the standard cell area without fill. The record of each
run is in the file of the same name, except for runs recorded with the run
they led to: top-t1, top-t2 and top-g1 to top-g4 in top-r6, part-e4 in
part-e5, top-r9 and top-r10 in top-r8, part-f1 in top-f1, part-v1 in
top-v1, top-e2 in top-e1, part-v2 in top-v2, part-v3 in top-v3, part-v4 in top-v4,
part-v5 in top-v5, part-v6, part-v7 and top-v7 in top-v6, and part-v9 in
top-v9 (no run is named part-v8), and the ECO 1 runs part-eco1-t1 to t7 in part-eco1, top-eco1-t1 and t2 in top-eco1, and part-eco1-v1 in top-eco1-v1, part-eco1-v2 in top-eco1-v2, and the ECO 2 runs eco2-t1 and eco2-t2 in top-eco2, and part-eco2-v1 in top-eco2-v1. Rows with a routed
database give the sign-off command's figures (extracted parasitics, every
corner). The top reads the partition's views, written from its routed
database by ``make swb_part-views`` into the partition's results folder.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
     - commit
   * - part-s1
     - swb_part, stand-in netlist
     - clock tree
     - 
     - 
     - 
     - 
     - 
     - 
     - uncommitted
   * - part-r1
     - swb_part
     - floorplan (global placement failed, GPL-0301)
     - 
     - 
     - 
     - 
     - 
     - 816,349
     - uncommitted
   * - part-r2
     - swb_part, 1,670 x 1,557 um
     - repair after placement
     - -2.464
     - -1,077
     - 
     - 
     - 
     - 
     - uncommitted
   * - part-r3
     - swb_part, 1,670 x 1,557 um
     - repair after placement
     - -2.464
     - -961.4
     - +0.009
     - 0
     - 
     - 861,838
     - uncommitted
   * - part-r4
     - swb_part, 1,670 x 1,557 um
     - final report (routed, extracted)
     - -1.97
     - -752.6
     - -0.166
     - 0
     - 0
     - 867,675 (placed)
     - uncommitted
   * - part-r5
     - swb_part, hierarchical synthesis, 1,670 x 1,701 um
     - repair after placement
     - -0.493
     - -10.90
     - +0.039
     - 
     - 
     - 970,882 (placed)
     - 163f802
   * - part-r6
     - swb_part, 1,670 x 1,701 um, rebuffer chains cut back
     - repair after placement, views
     - -0.033
     - -0.089
     - +0.039
     - 
     - 
     - 970,151 (placed)
     - 163f802
   * - top-s1
     - swb, stand-in netlist and partition abstract
     - floorplan and grid
     - 
     - 
     - 
     - 
     - 
     - 
     - uncommitted
   * - top-p1
     - swb, stand-in partition views
     - repair after placement
     - 
     - 
     - 
     - 
     - 
     - 
     - uncommitted
   * - top-c1
     - swb, placement of top-p1
     - clock tree, stock settings
     - 
     - 
     - 
     - 
     - 
     - 
     - uncommitted
   * - top-p2
     - swb, part-r6 views, 6,840 x 2,431 um
     - repair after placement
     - -0.870
     - -1.62
     - +0.03
     - 
     - 
     - 338,685
     - uncommitted
   * - top-p3
     - swb, partition views of part-r6 in functional mode
     - repair after placement
     - +0.02
     - 0
     - +0.01
     - 
     - 
     - 
     - 163f802
   * - part-r7
     - swb_part, 1,670 x 1,701 um
     - clock tree
     - -0.046
     - -55.3
     - +0.031
     - 
     - 
     - 
     - 0e7b5e4
   * - part-r8
     - swb_part, 1,670 x 1,701 um
     - global route
     - -0.004
     - -55.4
     - +0.031
     - 0
     - 
     - 
     - c52c7f6
   * - part-r9
     - swb_part, 1,670 x 1,701 um, scan stitched
     - sign-off
     - -0.230
     - -1.34
     - -0.138
     - 0
     - 0
     - 1,080,517
     - d01e599
   * - top-r1
     - swb, clock-tree views of part-r9
     - global route (overflow, GRT-0116)
     - -0.09
     - 
     - +0.05
     - 147
     - 
     - 
     - df6d285
   * - top-r2
     - swb, routed views of part-r9
     - clock tree (global route stopped, GRT-0232)
     - -1.40 (scan_en, flow mode only)
     - -1.6
     - +0.06
     - 139
     - 
     - 
     - 77d9483
   * - part-r10
     - swb_part, 1,670 x 1,682.1 um, ring pins raised
     - sign-off stopped (bank clock nets broken)
     - 0.000 (clock tree)
     - 
     - +0.06 (clock tree)
     - 0
     - 0
     - 1,077,347
     - uncommitted
   * - part-r11
     - swb_part, 1,670 x 1,682.1 um, bank clocks mended
     - sign-off (layout, logic and timing groups)
     - -0.282
     - -3.44
     - -0.118
     - 0
     - 0
     - 1,078,439
     - 762a54d
   * - part-e1
     - swb_part, ECO on part-r11
     - whole sign-off
     - +0.003
     - 0
     - +0.027
     - 
     - 0
     - 1,081,589
     - 4ef53e2
   * - part-e2
     - swb_part, part-e1 rebuilt from the checkout
     - whole sign-off
     - +0.003
     - 0
     - +0.027
     - 0
     - 0
     - 1,081,629
     - 06a2300
   * - top-r3
     - swb, routed views of part-r11
     - detailed route, trial sign-off
     - -0.698
     - -2.36
     - -0.250
     - 0
     - 0
     - 
     - 762a54d
   * - top-r4
     - swb, views of part-e1, with its ECO
     - sign-off without drc, lvs and gatesim
     - -0.892
     - -2.15
     - +0.052
     - 0
     - 
     - 482,970
     - 4ef53e2
   * - top-r5
     - swb, views of part-e2, combiner's sum pipelined, no ECO
     - whole sign-off
     - -0.495
     - -0.684
     - -0.194
     - 155
     - 0
     - 480,444
     - a9c1b1b
   * - top-t1
     - swb, views of part-e2, combiner tree, trial to global route
     - global route
     - 
     - 
     - 
     - 0
     - 
     - 
     - 872445d
   * - top-t2
     - swb, tree of top-t1 with a 700 um spine pitch
     - clock tree
     - 
     - 
     - 
     - 
     - 
     - 
     - uncommitted
   * - top-g1 to top-g4
     - swb, grid trials on the placed top of run top-t1
     - placement, IR drop only
     - 
     - 
     - 
     - 
     - 
     - 
     - 9814e4a
   * - part-e3
     - swb_part, ECO with buf_8 port buffers
     - sign-off through slack, stopped
     - -0.059
     - -0.161
     - 
     - 0
     - 
     - 
     - 75ad83c
   * - top-r6
     - swb, views of part-e3, combiner tree
     - detailed route, stopped with part-e3
     - 
     - 
     - 
     - 0
     - 0
     - 
     - 3a7fe5f
   * - part-e4
     - swb_part, ECO setup margin 0.25 ns
     - ECO
     - -0.26
     - -0.26
     - 
     - 0
     - 
     - 
     - 3a7fe5f
   * - part-e5
     - swb_part, ECO setup margin 0.25 ns, buffer runs taken out
     - whole sign-off, SIGNOFF PASS
     - +0.025
     - 0
     - +0.017
     - 0
     - 0
     - 1,082,486
     - 6393482
   * - top-r7
     - swb, views of part-e5, combiner tree, ECO, staggered taps
     - sign-off through mutants, stopped before DRC
     - met
     - 
     - met
     - 0
     - 
     - 
     - 6393482
   * - top-r8
     - swb, placement capacitance margin 60%
     - ECO, stopped (EST-0104, GRT-0703)
     - 
     - 
     - 
     - 0
     - 
     - 
     - cac3d2c
   * - top-r9
     - swb, scan-output port buffers before global route
     - sign-off through mutants, stopped (one slew miss)
     - met
     - 
     - met
     - 0
     - 
     - 
     - e156705
   * - top-r10
     - swb, macro input drivers sized in the ECO
     - whole sign-off, SIGNOFF PASS
     - 0.000
     - 0
     - +0.018
     - 0
     - 0
     - 574,116
     - 6ebc2ff
   * - part-f1
     - swb_part, make signoff from a clean checkout
     - whole sign-off, SIGNOFF PASS
     - +0.025
     - 0
     - +0.017
     - 0
     - 0
     - 1,082,486
     - f1246aa
   * - top-f1
     - swb, make signoff from a clean checkout
     - whole sign-off, SIGNOFF PASS
     - 0.000
     - 0
     - +0.018
     - 0
     - 0
     - 574,116
     - f1246aa
   * - part-v1
     - swb_part, release run
     - whole sign-off, SIGNOFF FAIL (clock-gate enable slew)
     - +0.143
     - 0
     - +0.034
     - 0
     - 0
     - 1,082,587
     - 7112cac
   * - top-v1
     - swb, release run, diodes on every gate a partition drives
     - whole sign-off, SIGNOFF FAIL (setup)
     - -0.209
     - -0.209
     - +0.011
     - 0
     - 0
     - 580,069
     - 7112cac
   * - top-e1
     - swb, top-v1's ECO repeated, setup repaired to 0.3 ns
     - ECO and its extraction
     - -0.229
     - -0.229
     - 
     - 
     - 
     - 
     - a8305a3
   * - top-e2
     - swb, as top-e1 with a buffer beside slow drivers
     - ECO, finish, sign-off slack and electrical
     - 0.000
     - 0
     - +0.010
     - 
     - 
     - 
     - 46e3605
   * - part-v2
     - swb_part, release run, port diodes before global route
     - whole sign-off, SIGNOFF FAIL (record: excepted endpoints; stale pending rows)
     - +0.041
     - 0
     - +0.042
     - 0
     - 0
     - 1,083,220
     - 46e3605
   * - top-v2
     - swb, release run, ECO setup margin 0.3 ns
     - whole sign-off, SIGNOFF FAIL (levels; stale pending rows); own checks pass but the stricter antenna reading (two gates)
     - 0.000
     - 0
     - +0.036
     - 0
     - 0
     - 572,819
     - 46e3605
   * - part-v3
     - swb_part, record run, output diodes on the port nets
     - whole sign-off with ``--record``, SIGNOFF PASS
     - +0.035
     - 0
     - +0.043
     - 0
     - 0
     - 1,082,545
     - 5590502
   * - top-v3
     - swb, record run
     - ECO, stopped (DRT-0352 after antenna repair)
     - 
     - 
     - 
     - 1
     - 
     - 
     - 5590502
   * - top-e4
     - swb, top-v3's ECO repeated, port-net diodes, capacitance split, antenna repair with congestion allowed
     - ECO and its extraction
     - 0.000
     - 0
     - +0.026
     - 
     - 
     - 
     - 7d1b37c
   * - part-v4
     - swb_part, record run of the top's ECO changes, partition ECO rerun
     - whole sign-off with ``--record``, SIGNOFF PASS, figures as part-v3
     - +0.035
     - 0
     - +0.043
     - 0
     - 0
     - 1,082,545
     - e907e10
   * - top-v4
     - swb, record run, ECO as top-e4
     - whole sign-off with ``--record``, SIGNOFF PASS; own checks pass but the stricter antenna reading (one gate)
     - 0.000
     - 0
     - +0.047
     - 0
     - 0
     - 573,842
     - e907e10
   * - part-v5
     - swb_part, release run from a clean clone
     - whole sign-off with ``--release``, SIGNOFF PASS, figures as part-v4
     - +0.035
     - 0
     - +0.043
     - 0
     - 0
     - 1,082,545
     - e907e10
   * - top-v5
     - swb, release run from a clean clone
     - whole sign-off with ``--release``, SIGNOFF PASS, figures as top-v4; own checks pass but the stricter antenna reading (one gate)
     - 0.000
     - 0
     - +0.047
     - 0
     - 0
     - 573,842
     - e907e10
   * - part-v6
     - swb_part, record run of the top's ECO buffers on partition pins, partition ECO rerun
     - whole sign-off with ``--record``, SIGNOFF PASS, figures as part-v4
     - +0.035
     - 0
     - +0.043
     - 0
     - 0
     - 1,082,545
     - 8191680
   * - top-v6
     - swb, record run, a ``buf_4`` ahead of each gate under 0.3 um2 on a partition output (165)
     - whole sign-off with ``--record``, SIGNOFF FAIL (slew and capacitance on partition 3's 48 ring outputs, routed round the partition); stricter antenna reading passes
     - 0.000
     - 0
     - +0.046
     - 0
     - 0
     - 577,228
     - 8191680
   * - part-v7
     - swb_part, release run from a clean clone
     - whole sign-off with ``--release``, SIGNOFF PASS
     - +0.035
     - 0
     - +0.043
     - 0
     - 0
     - 1,082,545
     - 8191680
   * - top-v7
     - swb, release run from a clean clone
     - views; stopped before sign-off once top-v6 had failed
     - 
     - 
     - 
     - 
     - 
     - 
     - 8191680
   * - top-v8
     - swb, record run, a ``buf_4`` ahead of each hold cell on a partition output (112); partition as part-v6
     - whole sign-off with ``--record``, SIGNOFF PASS; every own check passes, the stricter antenna reading included
     - 0.000
     - 0
     - +0.046
     - 0
     - 0
     - 576,154
     - c1b58ba
   * - part-v9
     - swb_part, release run of commit c1b58ba from a clean clone
     - whole sign-off with ``--release``, SIGNOFF PASS, figures as part-v6
     - +0.035
     - 0
     - +0.043
     - 0
     - 0
     - 1,082,545
     - c1b58ba
   * - top-v9
     - swb, release run of commit c1b58ba from a clean clone (release 1.0)
     - whole sign-off with ``--release``, SIGNOFF PASS, figures as top-v8; every own check passes
     - 0.000
     - 0
     - +0.046
     - 0
     - 0
     - 576,154
     - c1b58ba
   * - part-eco1-t1
     - swb_part, ECO 1 on part-v9's database, three trial runs
     - routing; unrouted nets, then new nets without parasitics
     - 
     - 
     - 
     - 
     - 0
     - 
     - uncommitted
   * - part-eco1-t2
     - swb_part, ECO 1, guard cells at the mean of their pins
     - ECO routed and extracted
     - -0.63
     - -13.10
     - +0.04
     - 
     - 0
     - 
     - uncommitted
   * - part-eco1-t3
     - swb_part, ECO 1, setup repair to 0.4 ns on the ECO's nets
     - stopped in the setup repair (ODB-0372)
     - 
     - 
     - 
     - 
     - 
     - 
     - uncommitted
   * - part-eco1-t4
     - swb_part, ECO 1, masks at their release loads
     - views
     - -0.55
     - -0.87
     - +0.04
     - 
     - 0
     - 
     - uncommitted
   * - part-eco1-t5
     - swb_part, ECO 1, new loads of buffer trees behind one buffer at the root
     - whole sign-off without ``--record``: every check but slack passes (drc and mutants see run record part-eco1)
     - -0.053
     - -0.222
     - +0.043
     - 
     - 0
     - 
     - e9bebce
   * - top-eco1-t1
     - swb, ECO 1 on top-v9's database with part-eco1-t5's views
     - sign-off without drc, before the partition's run ended (run record top-eco1)
     - 0.000
     - 0
     - +0.046
     - 
     - 
     - 576,063
     - e9bebce
   * - part-eco1-t6
     - swb_part, ECO 1 trial, clock leaves only and a same-width sizing step (scripts not committed)
     - ECO routed, extracted, one cell swapped; stopped
     - -0.05
     - 
     - +0.05
     - 
     - 0
     - 
     - uncommitted
   * - part-eco1-t7
     - swb_part, ECO 1, clock leaves only and a sizing step after the route (14 cells sized in place); record run of 1.1
     - whole sign-off with ``--record``, SIGNOFF PASS, the kit's extra DRC rules included
     - +0.045
     - 0
     - +0.050
     - 
     - 0
     - 1,093,187
     - e534f20
   * - top-eco1-t2
     - swb, ECO 1 on top-v9's database with part-eco1-t7's views; record run of 1.1
     - whole sign-off with ``--record``, SIGNOFF PASS, the kit's extra DRC rules included (10,910 s)
     - 0.000
     - 0
     - +0.046
     - 
     - 0
     - 576,063
     - e534f20
   * - part-eco1-v1
     - swb_part, first release run of 1.1 from a clean clone (commit cfec91d)
     - ECO rebuilt from an empty folder; sign-off with ``--release`` failed on the missing patched bench (run record top-eco1-v1)
     - +0.045
     - 0
     - +0.050
     - 
     - 0
     - 1,093,187
     - cfec91d
   * - top-eco1-v1
     - swb, first release run of 1.1, second ``make signoff`` in the same folder (commit f38e7d1)
     - whole sign-off with ``--release``, SIGNOFF PASS at both levels, every own check passes; not a release run (two runs of the command)
     - 0.000
     - 0
     - +0.046
     - 
     - 0
     - 576,063
     - f38e7d1
   * - part-eco1-v2
     - swb_part, second release run of 1.1 from a clean clone (commit 5fde908)
     - ECO rebuilt from an empty folder; stopped with the session in the sign-off with ``--release``, 27 checks passed and none failed (run record top-eco1-v2)
     - 
     - 
     - 
     - 
     - 
     - 
     - 5fde908
   * - top-eco1-v2
     - swb, second release run of 1.1 (commit 5fde908)
     - ECO's final database; stopped with the session before its views
     - 
     - 
     - 
     - 
     - 
     - 
     - 5fde908
   * - eco2-t1
     - swb, ECO 2 trial on top-eco1-v2's release 1.0 top with 1.0's partition views
     - ECO routed with no violation and extracted (run record top-eco2)
     - 0.00
     - 0
     - +0.04
     - 
     - 0
     - 
     - 93e6384
   * - eco2-t2
     - swb, ECO 2 on top-eco1-v2's release 1.1 top with 1.1's partition views (``make swb_eco2-eco``)
     - ECO routed with no violation and extracted (run record top-eco2)
     - 0.00
     - 0
     - +0.04
     - 
     - 0
     - 
     - 93e6384
   * - part-eco1-v3
     - swb_part, third release run of 1.1 from a clean clone (commit 9db26a7)
     - release 1.0's partition to its views (2 h 39 min); ECO 1 stopped in its ECO script at 06:06 (run record top-eco1-v3)
     - 
     - 
     - 
     - 
     - 
     - 
     - 9db26a7
   * - top-eco1-v3
     - swb, third release run of 1.1 (commit 9db26a7)
     - release 1.0's top stopped in its detailed route
     - 
     - 
     - 
     - 
     - 
     - 
     - 9db26a7
   * - eco2-t3
     - swb, ECO 2 on release 1.1's top at 8 threads (``make swb_eco2-views NUM_CORES=8``)
     - ECO, final, GDS, views and hand-off views; stricter antenna reading PASS (run record top-eco2)
     - 0.00
     - 0
     - +0.04
     - 
     - 0
     - 
     - 9db26a7
   * - part-eco2-t1
     - swb_part_eco2, record sign-off (``--record``)
     - SIGNOFF FAIL on frozen (a start equal to the final layout) and goals; every other check passed, figures equal to part-eco1-t7's
     - +0.045
     - 0
     - +0.050
     - 
     - 0
     - 
     - 9db26a7
   * - top-eco2-f1
     - swb_eco2, figures of the record (``--record --only`` the eight checks that give them), eco2-t3's databases
     - SIGNOFF PARTIAL, 8 of 8 checks PASS; 15 figures written to ``runs/signoff.csv`` (run record top-eco2)
     - 0.000
     - 0
     - +0.046
     - 
     - 
     - 
     - 60f1c96
   * - top-eco2-drc
     - swb_eco2, DRC with the kit's extra rules (``--only drc``), eco2-t3's GDS
     - main rules and extra decks 0, 1, 2, 3 and 5: no marker; deck 4 not ended at the stop (run record top-eco2)
     - 
     - 
     - 
     - 
     - 0
     - 
     - 60f1c96
   * - part-eco2-v1
     - swb_part_eco2, release run of 1.2 from a clean clone, in two parts (commit f72d533, fast-forwarded to 86506e3 and 0b68d4e)
     - 1.0 and ECO 1 rebuilt from an empty folder; SIGNOFF PASS with ``--release``, the record's figures (run record top-eco2-v1)
     - +0.045
     - 0
     - +0.050
     - 
     - 0
     - 1,093,187
     - 0b68d4e
   * - top-eco2-v1
     - swb_eco2, release run of 1.2 from a clean clone, in two parts (commit f72d533, fast-forwarded to 86506e3 and 0b68d4e)
     - first part stopped at the landing (1.0's partition to its views, 1.0's top in its ECO stage); the same command in the next session ended with SIGNOFF PASS with ``--release`` and every own check passing, the record's figures (run record top-eco2-v1)
     - 0.000
     - 0
     - +0.046
     - 
     - 0
     - 576,825
     - 0b68d4e
