top-eco2: ECO 2 of the top, its trial on release 1.0's top (run eco2-t1)
=========================================================================

The demodulator's change is made on the routed top by
``flow/eco2/top_eco.tcl``. Its first run, eco2-t1, started from release
1.0's routed top of the release run of 1.1 (top-eco1-v2), with the script
as committed in 93e6384, on 4 threads, before release 1.1's top was
built. Release 1.1's top differs from 1.0's only by the two clock
spine buffers that its ECO removes, which the change does not touch. The
partition views were 1.0's.

Cause and edit
--------------

The top is synthesized flat, so the shifter has no module name. The script
takes the logic in the fan-out of the four ``u_regs.demod_shift`` registers
and in the fan-in of the 32 IQ output registers, up to the nearest
registers. Before the route, the edit was tried on release 1.1's
synthesized top and proved against the synthesized patched RTL with
Yosys (``equiv_make``, ``equiv_simple -seq 2``, internal names hidden,
clock gates as black boxes): 28,457 points proved, none unproven. The same
proof on the unedited netlist left 60 points unproven, the saturated
outputs ``u_demod.saturated_i`` and ``saturated_q``.

.. code-block:: text

   eco2: 507 shifter cells, 26 of them copied
   eco2: 125 pins reconnected
   eco2: 0 read data nets over their limit
   eco2: 8 registers join chain 3 after u_demod.round_i\[0\]$_DFF_P_
   eco2: repairs on 76 nets, 28431 release nets kept
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   eco2: 42 new cells, 76 nets to route again
   [INFO DRT-0199]   Number of violations = 0.

The 26 copies are the buffers and inverters of the shift bits and four
decoding gates, which the addend logic and the register read mux also
use. The 42 new cells are the eight registers, their eight ties and the
26 copies. The hold repair found 36 endpoints under its margin and added
no cell. After the route the worst hold at the IQ registers and the new
ones is +0.10 ns, and the top's worst is the release's +0.04 ns.

The first attempt stopped with ``no clk chain for the new registers``: the
scan search traced a flop's clock up through at most 32 buffers, and the
top's clock spine and tree hold more than that in series. The limit is now
200.

Timing after the route, from the extraction of the output (the slow
corner at 1.12 and the fast at 0.786 times the nominal capacitance, as the
ECO stages read it):

.. list-table::
   :header-rows: 1

   * - path
     - setup (ns)
     - hold (ns)
   * - whole top, as the release
     - 0.00 (the latch to its port)
     - +0.04
   * - into the IQ registers (``round_shift`` through the shifter)
     - +2.48
     - +0.10
   * - into ``mix_shift`` and ``round_shift``
     - +6.29
     - +0.12

The only electrical violation listed, a fanout of 9 at ``place11057``, is
the release's own (an antenna diode counted as a load), listed in the
same way in the extraction of the input.

Read data loads
---------------

``scripts/macro_pin_load.tcl`` read the SRAMs' ``A_DOUT`` nets, pins and
wire, at the slow corner:

.. list-table::
   :header-rows: 1

   * - level and database
     - worst
     - pins over 0.064 pF
   * - partition of 1.0 (its ECO's extraction)
     - 52.4 fF, ``u_bank0/u_macro/A_DOUT[33]``
     - 0 of 256
   * - partition of 1.1 (its ECO's extraction)
     - 52.4 fF, the same pin
     - 0 of 256
   * - partition of 1.1 (the sign-off command's extraction, fast corner)
     - 42.1 fF
     - 0 of 256
   * - top of 1.0 (this run's extraction of its input)
     - 33.5 fF, ``u_iqbuf.u_iq1.u_macro/A_DOUT[3]``
     - 0 of 128

No read data net needs repair, so the partition of 1.2 is release 1.1's
database. ``scripts/macro_pin_load.py`` on the sign-off run of the
partition of 1.1 passed at 0.064 pF, and failed with a limit of 0.05 pF
(``1 pins over 0.05 pF``) and on a missing sign-off folder (``missing
input .../layout/final.v``).

Run eco2-t2: the ECO on release 1.1's top
------------------------------------------

``make swb_part_eco2-eco swb_eco2-synth`` and then ``make swb_eco2-eco
NUM_CORES=4`` ran in this session's cache, on copies of the release run's
(top-eco1-v2) levels of 1.0 and 1.1, at commit 93e6384. Only the ECO 2
stages ran; every stage of 1.0 and 1.1 kept its stamp. The ECO made the
same edit as eco2-t1 (507 shifter cells, 26 copied, 125 pins reconnected,
the eight registers after ``u_demod.round_i[0]`` in chain 3, 42 new cells,
76 nets routed again), the detailed router ended with no violation, and
the extraction of the output reads the release's worst slacks, 0.00 ns
of setup and +0.04 ns of hold, with the release's one fanout entry at
``place11057``.

Not run: the final, GDS and views stages of eco2-t2, and the sign-off
command and own checks of either level of 1.2.

Run eco2-t3: the ECO at 8 threads, to its views and hand-off
-------------------------------------------------------------

The release runs build at 8 threads, so the ECO stage of eco2-t2 (4
threads) was run again: ``make swb_eco2-views NUM_CORES=8`` in the same
cache at commit 9db26a7, from 02:41 to 02:59, with the ECO stage's stamp
removed. Only the ECO 2 stages ran (eco, final, GDS, views). The edit was
eco2-t2's (507 shifter cells, 26 copied, 125 pins, 42 new cells, 76 nets
routed again), the detailed router ended with no violation, and the worst
slacks are the release's, 0.00 ns of setup and +0.04 ns of hold. ``make
swb_part_eco2-handoff swb_eco2-handoff`` then wrote both levels' hand-off
views, and the stricter antenna reading of the top's GDS passed (302
markers between 200 and 220 accepted, worst 207.0, as in 1.1).

Record runs of 1.2 (part-eco2-t1, part-eco2-t2, top-eco2-t3)
--------------------------------------------------------------

``make signoff-swb_part_eco2 SIGNOFF_FLAGS=--record`` (part-eco2-t1, from
03:06 to 05:24) failed two checks, every other one passing, the kit's
extra DRC rules included (8,252 s):

.. code-block:: text

   ERROR frozen       0 of 1 items passed, 86 s
           error run: frozen.start is the final layout itself
   ERROR goals        2 of 6 items passed, 0 s
           error cells_added: this run measured no figure cells_added; ...
   SIGNOFF FAIL swb_part_eco2 (not signed off): 28 passed; failed: frozen, goals

The partition of 1.2 is 1.1's database, and the command compares the
start with the final layout by content (a copy in the level's own folder
was refused in the same way), so a frozen table against 1.1 has nothing
to compare. Commit a9b0e67 gives the partition 1.1's frozen table, against
release 1.0's partition, with ECO 1's goals; ``--only frozen,goals`` on it
passed frozen (7 of 7) and every goal but the die area, which that run
does not measure. ``make check-part-unchanged-eco2`` holds the hand-off
copies to 1.1's files (13 files equal). The run's figures, written to
``runs/signoff.csv``, equal those of 1.1's record run part-eco1-t7 in every
digit (setup +0.045218 ns, hold +0.050406 ns, 63.972 mW, 1,253 and 9,252
frame cycles).

The top's record run (top-eco2-t3, ``make signoff-swb_eco2
SIGNOFF_FLAGS=--record``) started at 05:24 and read part-eco2-t1's report.
The partition's second record run (part-eco2-t2, with commit a9b0e67's
configuration, ``--out build/signoff/swb_part_eco2_rec``) started at 05:50.
Both were stopped by the end of that session, with no report written. By
then the top's run had passed every check but DRC, whose two longest decks
of the kit's extra rules (extra0 and extra4) had run for 2 h 46 min; the
partition's had passed every check up to the mutants, with DRC still
running.

Top figures run (top-eco2-f1)
-----------------------------

At commit 60f1c96, on eco2-t3's databases in this checkout's cache, the
top's sign-off was run for the checks that give the figures of
``runs/signoff.csv`` alone, at 3 jobs, beside the start of the release run
of 1.2:

.. code-block:: text

   signoff run signoff/swb_eco2.toml -j 3 --record \
     --only bench,size,placement,routing,power,slack,constrained,exceptions \
     --out build/signoff/swb_eco2_fig

Every one of the eight checks passed (SIGNOFF PARTIAL, as for any run with
``--only``), and the command wrote the top's 15 figures:

.. code-block:: text

   bench_frame_cycles=1253 bench_mute_frame_cycles=9252 synth_cells=17021
   die_area_um2=1.6499e+07 core_area_um2=1.6168e+07 cell_area_um2=5.7682e+05
   wire_length_um=2.4053e+06 power_mw=303.23 period_ns=8.695 setup_slack_ns=0
   hold_slack_ns=0.04645 timed_endpoints=22718 exceptions=10
   excepted_endpoints=4148 max_delays_ns=48.695

Against 1.1's record (top-eco1-t2), the patched RTL synthesizes to 130
more cells, and the layout has 762 um2 more cell area, about 5,900 um more
wire (the figures have six digits), 32 more timed endpoints and 0.010 mW
more power. These rows are the
record against which the release run of 1.2 compares the top. The
partition's rows are part-eco2-t1's.

Top DRC with the kit's extra rules (top-eco2-drc)
-------------------------------------------------

At commit 60f1c96, on eco2-t3's GDS, ``signoff run signoff/swb_eco2.toml
-j 4 --only drc --out build/signoff/swb_eco2_drc`` ran from 15:12 at the
lowest priority beside the release run top-eco2-v1. Each deck's own log
gives its markers and time:

.. code-block:: text

   main rules (front, back, wells)   0 markers   ended 16:24 to 16:34
   extra rules, decks 1, 2, 3, 5     0 markers   1,764 s, 1,340 s, 1,178 s, 912 s
   extra rules, deck 0               0 markers   15,405 s
   extra rules, deck 4               not ended; running for 5 h 15 min at the stop

The run was stopped with the session's landing. The main rules and five
of the six decks of extra rules found no marker on 1.2's top; deck 4 had
not ended, as in run top-eco2-t3, so the extra rules have not been read
in full on 1.2's top, and the command wrote no report.

Own checks of 1.2 on these runs
-------------------------------

Run at commit 9db26a7 and a9b0e67 on eco2-t3's databases and on the
sign-off folders of part-eco2-t1 and top-eco2-t3 (the top's timing and
extraction were complete):

.. code-block:: text

   SCAN SHIFT PASS (both levels; 25 chains at the top, the 8 new flops in chain 3)
   FOURSTATE PASS
   UTILIZATION PASS     52.60% (band 51.5 to 53.1%)
   CHECK_VIEWS PASS     every arc within 0.25 ps, tolerance 1 ps
   FLAT TIMING PASS     func slow: flip-flops and macros +0.045 ns, latch to port +0.498 ns;
                        shift slow +0.208 ns; hold +0.143 ns slow, +0.046 ns fast
   MACRO PIN LOAD PASS  swb_part 52.4 fF slow, 42.1 fF fast (u_bank0/u_macro/A_DOUT[33]);
                        swb 33.5 fF slow, 27.3 fF fast (u_iqbuf.u_iq1.u_macro/A_DOUT[3])
   FILES EQUAL PASS     swb_part_eco2, 13 files equal to 1.1's
   CLOCK SPREAD FAIL    cannot read the sign-off report build/signoff/swb_eco2/report.json

The clock spread check ran while the top's sign-off was still running and
failed on its missing report, as it should. Its table was written: the
insertion delays are 1.1's within a picosecond (partition ``clk`` 2.291
to 2.814 ns slow; top registers 4.768 to 6.182 ns slow over 4,408 clock
pins, the eight new flops included). It and the IR and current density check, which also
reads both reports, are to run again once the top's record run has ended.

The top's antenna check in the sign-off command notes ``not checked, for
want of ANTENNAGATEAREA in the LEF: the inputs of swb_part``. The top's
database carries the partition master that its 1.0 flow read, from 1.0's
views without antenna data (0 of its 176 inputs have a gate antenna model
in the ECO's 6_final.odb), although 1.1's views have them. The partition
inputs at the top are therefore held only by the stricter antenna reading
of the top's GDS, in 1.1 as in 1.2.
