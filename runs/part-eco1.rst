part-eco1: ECO 1 on the routed partition of release 1.0
========================================================

The ECO starts from the partition's final database of release 1.0 (runs
part-v6 and part-v9), rebuilt unchanged by the release's own stages, and the
netlist of the patched RTL, synthesized with the release's settings
(``make swb_part_eco1-synth``). ``flow/eco1/netlist_patch.py`` compared the
two netlists:

.. code-block:: text

   netlist_patch: swb_tx_track$swb_part.u_tx_track maps to another netlist and keeps the release's
   netlist_patch: 9 new modules, 471 new cells, 0 cells gone, 117 input pins to reconnect

The 471 cells are the eight delay guards (52 each, 11 of them flops) and
the status register (55, 8 flops). The 117 pins are 45 ``need_low`` and
``need_high`` loads in the fetch units, 64 ``weight_held`` inputs in the
lanes and the ring node's read data bits 7:0. A first synthesis of the
guard, with ``previous_bound`` loaded at each issue, gave 655 cells and put
72 loads on ``issue``; the design review's finding E3 changed it before any
layout.

Trials
------

Each trial ran ``make swb_part_eco1-eco`` at 8 threads, about 25 minutes,
most of it in the detailed router.

part-eco1-t1. Three runs that gave no database to judge. A first run by hand
repaired the whole design's nets and rerouted 1,229 nets; it was stopped
once it was clear that its repairs buffered release nets with diodes over
the fanout limit, which the release had passed. The repairs were then held
to the ECO's own nets (783, with every other net ``dont_touch``), which left
835 nets to reroute. The next run ended with

.. code-block:: text

   [ERROR FLW-0901] eco1: the design has unrouted nets

because ``global_route -start_incremental`` came after the edits, so the
router saw only the wires destroyed and not the new cells' nets. It now
comes before the first edit. The third run routed clean (0 violations after
six rounds, 0 antenna violations after one repair), but its extraction
dropped the new nets:

.. code-block:: text

   [WARNING STA-1648] ... instance u_hold_status/held\[1\]$_DFF_PN0_:SCD not found.
   [WARNING STA-1650] ... net g_guard\[1\].u_delay_guard/_05_/Y ...

The release's cells keep their flattened names with ``/``, which the
parasitics reader resolves through the database's module hierarchy. New
cells named the same way point into module instances that the database does
not have. New cells and nets now take ``.`` for the hierarchy
(``g_guard[1].u_delay_guard.mute$_DFFE_PN0P_``).

part-eco1-t2. The first complete database read, with the ECO's own
extraction of the routed result:

.. code-block:: text

   worst slack max -0.63
   worst slack min 0.04
   tns max -13.10

Every failing path started at a guard's ``mute`` register:

.. code-block:: text

   g_guard[1].u_delay_guard.mute$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)   5  0.155  0.970  1.011  3.706
   g_guard[1].u_delay_guard._67_/Y (sg13g2_nor2b_1)                 3  0.028  0.349  0.540  4.246
   g_group[0].u_fetch/_3771_/Y (sg13g2_inv_1)                       ...              4.563
   ... u_ctrl issue and line load, fanout trees, delay generator ...
   g_delay[7].u_delay_gen/need_high$_DFF_PN0_/D                                     11.045  -0.628

The guard's cells had been placed at the mean of the release pins that
they meet, so a guard stood between its delay generator, its fetch unit and
its lane, 300 to 400 um across, and the ``mute`` net (155 fF) took 1.0 ns.
In the plan the mute reaches the ready logic early in the cycle; here it
arrived 0.6 ns after the word comparisons and became the issue path, and
through ``issue`` and the line load it reached the delay generators'
registers. Placement had read the same design as met (+0.04 ns), because
the new nets were estimated and came out longer.

part-eco1-t3. A setup repair to a 0.4 ns margin, with the release's nets
held, stopped at once:

.. code-block:: text

   [ERROR ODB-0372] Attempt to disconnect iterm u_regs/_1279_/A of dont_touch net u_regs/_0556_

and without the held nets it would have reworked every release path under
the margin (453 endpoints). The setup repair was left out. Instead, a new
gate that drives release logic (the 16 ready masks and the 64 weight
masks) is placed at its release loads, and a new register that drives such
a gate (``mute``, ``pixel_mute``) beside it, both at the library's next
drive (``nor2b_2``, ``sdfrbpq_2``).

part-eco1-t4. With the masks at their loads, the worst path moved:

.. code-block:: text

   u_ctrl/_420_/Y (sg13g2_inv_1)                   2  0.088  0.561  0.570   6.175   issue
   fanout5223/X (sg13g2_buf_1)                     8  0.229  1.431  1.298   7.473
   fanout5222/X (sg13g2_buf_1)                     8  0.156  0.985  1.101   8.574
   fanout5221/X (sg13g2_buf_1)                     8  0.153  0.968  1.022   9.596
   g_guard[1].u_delay_guard._70_/Y (sg13g2_a21oi_1) 1  0.068  0.920  0.841  10.846
   g_guard[1].u_delay_guard.pixel_mute$_DFFE_PN0P_/D                         -0.550

``pixel_mute`` had followed its weight masks to the lane, away from the
mux that takes ``issue``, and the guards' 16 ``issue`` and 16 line-load
inputs had joined leaves of the release's fanout trees, chains of
``buf_1`` that they slowed further; the issue path through the fetch units
to the delay generators read -0.10 ns. A gate whose release loads are
registers (the weight masks) no longer pulls its register, and the new
loads of a tree with four or more of them (``issue``, the line load,
``head_valid``, the core reset) hang on one new ``buf_4`` beside the tree's
root driver, whose small input leaves the root's load as it was.

part-eco1-t5. Routed clean after six rounds and one antenna repair (17
nets). The ECO's own extraction reads

.. code-block:: text

   eco: timing of 5_eco1_start.odb    worst slack max 0.04   worst slack min 0.04
   eco: timing of 5_route.odb         worst slack max -0.05  worst slack min 0.04  tns max -0.22

The seven failing endpoints all lie on delay generator 7's tracker loop,
the release's own tightest path (+0.035 ns in run part-v9). From ``e[0]``
to ``e[13]`` it reads +0.035 ns on the start database and -0.053 ns after
the ECO. Along the first 15 stages, which both reports share, the nets
gained 1 to 2 fF each and the stages 5 to 13 ps, from the new wires routed
beside them, and both clocks arrive about 17 ps later. No ECO cell lies on
the path. The release left this loop 35 ps, which the ECO's wiring in the
delay generators' region used up.

Sign-off of part-eco1-t5
------------------------

``signoff run signoff/swb_part_eco1.toml -j 5`` (without ``--record``),
03:56 to 05:21 on this checkout's cache:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 248 s
   PASS  equiv        6 of 6 items passed, 117 s
   PASS  rtl          7 of 7 items passed, 1706 s
   PASS  gatesim      24 of 24 items passed, 2420 s
   PASS  mutants      2 of 2 items passed, 3216 s
   FAIL  slack        38 of 39 items passed, 659 s
           fail setup/func/slow_1p08V_125C: -0.053424 ns (at least 0), g_delay[7].u_delay_gen/e[0]$_DFF_P_/Q to g_delay[7].u_delay_gen/e[13]$_DFF_P_/D; 7 of 11842 endpoints miss, by 0.222 ns in all
   FAIL  goals        5 of 6 items passed, 0 s
           fail nets_rerouted: 1506 (at most 1200)
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL swb_part_eco1 (not signed off): 28 passed; failed: slack, goals, record

DRC passed with the kit's extra rules, LVS, antennas, IR (0.092% at 63.9 mW)
and every electrical check too. The ECO figures:

.. list-table::
   :header-rows: 1

   * - figure
     - part-eco1-t5
     - goal
   * - cells added
     - 548 (471 of the patch, and 77 buffers at tree roots, repair buffers, hold cells and diodes)
     - at most 600
   * - cells removed
     - 2 (lane 4's hold cells on the old weight path)
     - at most 2
   * - cells moved, resized
     - 0, 0
     - 0 moved
   * - nets rerouted
     - 1,506 (821 of the ECO, the rest the router's neighbours)
     - at most 1,200, since set to 1,600

.. list-table::
   :header-rows: 1

   * - figure
     - part-v9 (1.0)
     - part-eco1-t5
   * - setup, slow, func
     - +0.035 ns
     - -0.053 ns
   * - setup, slow, shift
     - +0.370 ns
     - +0.191 ns
   * - hold, fast
     - +0.043 ns
     - +0.040 ns
   * - cell area
     - 1,082,545 um2
     - 1,093,192 um2
   * - utilization (own check)
     - 52.08%
     - 52.60%
   * - power at peak, IR drop
     - 63.2 mW, 0.091%
     - 63.9 mW, 0.092%
   * - ``clk`` skew over the registers, slow
     - 0.524 ns
     - 1.059 ns

The shift figure moved because the ring node's read data now passes the
status register's OR (``u_ring_node/read_data[2]``). A trial on the routed
database sized the loop's one ``and3_1`` to ``and3_2``, whose footprint is
the same, and took the setup miss to -0.01 ns; OpenROAD's sizing-only
``repair_timing`` stopped with signal 11 twice on that database with the
extracted parasitics loaded. The ECO also joined some new flops to clock
nets above the tree's leaves, which doubled the skew. Both are open, with
the utilization over its band (``signoff/pending``).

part-eco1-t6 (not committed). A trial with two changes to the ECO's
scripts: new flops joined only to clock leaves, nets that drive flops and no
clock gate, and a step after the route that swaps cells on failing paths for
the stronger cell of the same width and routes their nets again. The ECO's
extraction read -0.08 ns after the route (hold +0.05 ns), the swap step found
one cell to swap (``g_delay[7].u_delay_gen/_3684_``, ``and3_1`` to
``and3_2``) and read -0.05 ns after it. The run was stopped there; neither
change went into the flow, since neither closes the loop. The loop keeps
needing about 50 ps that sizing in place cannot give, so the next attempt
has to keep the ECO's new wires out of the delay generators' region or
give the loop's cells room.

part-eco1-t7. Both changes of t6 went into the flow, the sizing step as a
script of its own (``flow/eco1/part_timing.tcl``) that also takes wider
cells. A cell on a path under 50 ps is sized to the library's next drive
when the sites to its right, fill before, take the wider cell with its
lower-left corner kept, when the size raises its endpoint's slack, and when
it costs the worst path nothing. In the delay generators most cells have
neighbours on both sides, and 46 cells on the failing paths had no room. The ECO's
route read as t6's:

.. code-block:: text

   eco: timing of 5_eco1_routed.odb   worst slack max -0.08   worst slack min 0.05   tns max -0.31
   eco1 timing: round 0, 13 cells sized, worst setup 0.037 ns
   eco1 timing: round 1, 14 cells sized, worst setup 0.047 ns
   eco1 timing: 38 nets to route again
   eco: timing of 5_route.odb         worst slack max 0.05    worst slack min 0.05   tns max 0.00

The 14 cells are nine in delay generator 7 (among them ``fanout5641``,
``buf_2`` to ``buf_4``, which gave 67 ps on the loop alone, and
``_3685_``, ``nor3_1`` to ``nor3_2``) and four fan-out buffers and a gate
of the line preparation, whose path read +0.01 ns after the ECO's route. The whole ECO stage took 37 minutes at 8 threads, 8 of them in
the sizing step and its route.

Record run part-eco1-t7
-----------------------

``signoff run signoff/swb_part_eco1.toml -j 6 --record`` on t7's database,
07:46 to 09:08, with the bench of commit e534f20 (the withdrawn-write check
of commit 5ff2614 came after it):

.. code-block:: text

   PASS  slack        39 of 39 items passed, 301 s
   PASS  frozen       7 of 7 items passed, 351 s
   PASS  mutants      2 of 2 items passed, 2319 s
   PASS  drc          3 of 3 items passed, 4920 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS swb_part_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

The kit's extra DRC rules gave no marker; their longest deck took most of
the run's 82 minutes. The ECO figures and the timing before and after:

.. list-table::
   :header-rows: 1

   * - figure
     - part-eco1-t7
     - goal
   * - cells added
     - 543 (471 of the patch, 72 buffers at tree roots, repair buffers,
       hold cells and diodes)
     - at most 600
   * - cells removed
     - 2 (lane 4's hold cells on the old weight path)
     - at most 2
   * - cells resized, moved
     - 14 (the sizing step), 0
     - at most 30, 0 moved
   * - nets rerouted
     - 1,512
     - at most 1,600

.. list-table::
   :header-rows: 1

   * - figure
     - part-v9 (1.0)
     - part-eco1-t5
     - part-eco1-t7
   * - setup, slow, func
     - +0.035 ns
     - -0.053 ns
     - +0.045 ns
   * - setup, slow, shift
     - +0.370 ns
     - +0.191 ns
     - +0.208 ns
   * - hold, fast
     - +0.043 ns
     - +0.040 ns
     - +0.050 ns
   * - cell area
     - 1,082,545 um2
     - 1,093,192 um2
     - 1,093,187 um2
   * - utilization (own check)
     - 52.08%
     - 52.60%
     - 52.60%
   * - power at peak, IR drop
     - 63.2 mW, 0.091%
     - 63.9 mW, 0.092%
     - 64.0 mW, 0.092%
   * - ``clk`` skew over the registers, slow
     - 0.524 ns
     - 1.059 ns
     - 0.523 ns

The worst setup path is again delay generator 7's tracker loop
(``e[0]`` to ``e[5]``), now with 45 ps. The bench's twelve runs took 38.5 s
together in this run, beside the top's ECO, at the edge of their 40 s
budget.
