# Moleson-SWB

Moleson-SWB is the shear-wave elastography beamformer of a portable
ultrasound ASIC, in IHP SG13G2 at 115 MHz. It fires a push line of focused
pushes at successively deeper points, then interleaves plane-wave tracking
shots and beamforms a region of interest of 1,024 pixels from each. The top
level `swb` holds four copies of the hardened partition `swb_part` (eight RF
channels each, four 512x64 frame-buffer SRAMs each), the push-line
scheduler, the combiner of the partial sums, an fs/4 quadrature demodulator,
two IQ frame SRAMs, a 64-bit valid/ready read-out port and a register ring
on its own clock.

![The routed top with its four partitions (run top-v8, the same layout as release run top-v9)](runs/swb_routed.png)

Release 1.0 is commit c1b58ba and is signed off. Release 1.1, ECO 1 on
the routed databases of 1.0, passed the sign-off command at both levels in
its record runs, with every own check, but has no release run of its own:
three attempts from a clean clone did not end within a session, and its
release was set aside for release 1.2, which holds ECO 1 (see "Release 1.1
(ECO 1)" below). Release 1.2, ECO 2 on the routed databases of 1.1,
repairs the demodulator's handling of a `DEMOD_SHIFT` write and holds the
SRAMs' read data pins to their own 0.064 pF. Its release run, `make
signoff NUM_CORES=8 SIGNOFF_FLAGS=--release` from a clean clone with an
empty build folder (runs part-eco2-v1 and top-eco2-v1, commit 0b68d4e),
gave SIGNOFF PASS with `--release` at `swb_part_eco2` and `swb_eco2`,
with the figures of `runs/signoff.csv`, and every own check passed. That
run was made in two parts: a session's landing stopped the first, and the
same command in the same folder reused the stages that had ended, by
their content hashes, and ran the rest, since on this machine the whole
chain needs about 8 h 30 min, more than a session has before it must land
(see "Release 1.2 (ECO 2)" below). `make signoff` is 1.2's. The rest of
this page, from "Targets and results" on, describes release 1.0 unless a
line names 1.1 or 1.2.

Release 1.0's release run, one `make signoff-1.0
SIGNOFF_FLAGS=--release` (then named `make signoff`) from a clean clone with an empty build folder
(runs part-v9 and top-v9, run record top-v9), passed the sign-off command
at both levels (SIGNOFF PASS with `--release` at `swb_part` and `swb`)
and every own check, the stricter antenna reading of the top's GDS
included. Its figures equal those of the record run of the same commit
(runs part-v6 and top-v8), which wrote them to `runs/signoff.csv`, and
nothing of 1.0 stands in `signoff/pending`. The release run of the previous flow,
commit e907e10 (run top-v5), had failed the stricter antenna reading on
one gate, the top's hold cell on partition 0's `ps_data[6]` (ratio 433.8
against 200); commit c1b58ba puts a `buf_4` between each partition output
pin and the hold cells that it drives, so that the partition's Metal2 line
up to the pin counts against a larger gate. The commits after c1b58ba
change only the record, the pending list, documents, run records and the
run list of the power page.

RTL was frozen at commit 1360493. Two changes followed, each with its
reason from a report named in its commit: the combiner's sum of its four
FIFO heads was split over two more cycles (commit a9288f8), since the top
of run top-r4 missed setup by 0.892 ns on it, and the combiner became a
tree of three stages (commit c4501db), since the top of run top-r5 still
missed by 0.495 ns with its FIFOs spread over 4 mm and crowded the strip's
inside corner. The findings on the tree before it was written are C1 to C6
of the design review.

## Release 1.1 (ECO 1)

A channel whose delay falls back within a line (a wrap of R or T, outside
the geometry limits) left release 1.0 waiting for ever. In 1.1 such a
channel is muted to the end of its line, the partition register
`DELAY_HOLD` (0x043) reports it, and every frame completes, within
2,100 + 3,100 L cycles of its start outside the limits (Interface,
Geometry limits; Implementation plan, Delay guard and ECO 1). Inside the
limits every output equals 1.0's, and the 1.0 bench passes on the ECO's RTL
unchanged. The change is made as an ECO: the RTL and bench changes are the
patches `eco/eco1/rtl.patch` and `eco/eco1/tb.patch`, applied to copies
under `build/eco1`; the partition's new cells are copied into its routed
1.0 database and routed alone, and cells on paths that the new wires
slowed are then sized in place (`flow/eco1/`); the top takes the new
partition views and loses two clock spine buffers that drove no load. 1.0's
RTL, bench and flow stages keep their content, and `make` still rebuilds
1.0's databases from them first.

Figures below come from the record runs of 1.1, part-eco1-t7 and
top-eco1-t2 (run records part-eco1 and top-eco1), built from the flow of
commit e534f20 in this checkout's cache, not from a clean clone. The
partition's record run passed the sign-off command with `--record`
(SIGNOFF PASS at `swb_part_eco1`), and its figures are in
`runs/signoff.csv`. The top's record run, with the kit's extra DRC rules,
passed too (SIGNOFF PASS at `swb_eco1` with `--record`), and every own
check passes on the databases of both runs. `signoff/pending` is empty.

| item | 1.1 | 1.0 |
|---|---|---|
| ECO cells (partition) | 471 from the netlist patch, 543 added in all, 117 release pins reconnected, 2 release hold cells removed, 14 sized in place, 0 moved, 1,512 nets rerouted | |
| frozen at the partition (ports, pins, pin order, outline, placement, clock tree) | PASS | |
| frozen at the top | PASS; 2 cells removed, 0 added or moved, 175 nets rerouted | |
| partition setup, slow corner, `func` / `shift` | +0.045 ns / +0.208 ns | +0.035 / +0.370 ns |
| partition hold | +0.050 ns (fast corner) | +0.043 ns |
| partition power, IR drop at peak | 64.0 mW, 0.092% | 63.2 mW, 0.091% |
| top setup (`func`, slow): all endpoints / flip-flops and macros / latch to port | 0.000 / +0.214 / +0.437 ns | 0.000 / +0.215 / +0.444 ns |
| flat setup (`func`, slow): flip-flops and macros / latch to port; (`shift`, slow) | +0.045 / +0.498 ns; +0.208 ns | +0.035 / +0.495 ns; +0.370 ns |
| flat hold, fast corner | +0.046 ns | +0.046 ns |
| top hold | +0.046 ns | +0.046 ns |
| partition sign-off | SIGNOFF PASS with `--record`: DRC with the kit's extra rules, LVS, equivalence, RTL, gate-level bench, coverage (99.6% of lines and branches) and mutants (90% and 90%) included | SIGNOFF PASS |
| top sign-off | SIGNOFF PASS with `--record`, the kit's extra DRC rules included (no marker, 10,910 s), LVS, levels, coverage (99.4% and 99.2%) and mutants (100% and 100%) | SIGNOFF PASS |
| top power at peak, IR drop at peak (top's share) | 303.2 mW, 0.549% | 300.3 mW, 0.543% |
| IR drop of both levels at 1.25 times peak, worst strap and via (`check-power-margin`) | VDD 9.53 mV (0.794%), VSS 8.14 mV (0.678%); Metal1 VSS rail of the top at (1,724, 1,777) at 30.0%, the partition's VSS via stack (Via1 to Via3) at (886.80, 971.46) at 4.0%, both of the DC limit | 0.786% on VDD, 29.6% and 4.0% |
| hand-off LEF antenna data | 256 partition pins, 692 top pins, held to the databases by `make check-views` (PASS) | none |
| scan shift (both levels) | every chain, the 96 new flops included | every chain |
| stricter antenna reading of the top's GDS | PASS, 302 markers between 200 and 220 accepted, worst 207.0 | 294 markers, worst 207.0 |
| four-state simulation after reset | PASS on the ECO's RTL | PASS |
| partition utilization | 52.60% against the ECO's band of 51.5 to 53.1% (the release's band of 51.5 to 52.5% raised by the ECO's cell budget, since the ECO's cells go into the frozen outline) | 52.08% |

What is open in 1.1:

- 1.1 has no release run. The first attempt from a clean clone (run
  record top-eco1-v1) stopped twice on faults of the ECO's make targets
  that a cache hides: an ECO stage hashed the release level's stamp before
  that level was built, and the sign-off targets did not make the patched
  bench. Both are fixed (commits 616c839 and f38e7d1). A second `make
  signoff` in that folder at commit f38e7d1 passed with `--release` at
  `swb_part_eco1` and `swb_eco1`, with the record runs' figures, and every
  own check passed; since the command ran twice, that is not the release
  run. The second attempt, from a clean clone of commit 5fde908 (run
  record top-eco1-v2), was stopped with the session after 5 h 50 min, in
  the partition's sign-off (27 checks passed, none failed, gatesim,
  mutants and record still running), with every stage of 1.0 and of ECO 1
  rebuilt. The third, `make signoff-1.1` from a clean clone of commit
  9db26a7 (run record top-eco1-v3), was stopped after 3 h 26 min, with
  the partition of 1.0 built and the top of 1.0 in its detailed route.
  The release of 1.1 was then set aside for 1.2, whose release run
  rebuilds ECO 1's databases on its way and signs off 1.2's
  configurations, not 1.1's.
- `make signoff-1.1` writes the partition's hand-off views twice at once
  (its sign-off target and the top's hand-off target both ask for them), a
  race on `build/handoff-1.1/swb_part` that the views check after it did
  not fault in run top-eco1-v1. Release 1.2's targets make the views as
  file targets and do not have it.

Weaknesses of 1.1 found so far:

- The views check recomputes the LEFs' antenna data with the script that
  wrote them, so it catches a stale or edited view but not an error in how
  that script reads the database; two independent readings (KLayout on the
  DEF, and the cells' LEF areas) agreed on the 1.0 databases. Diodes on
  input nets are left out and partial metal is given for the whole net, both
  on the conservative side.
- The bench cannot see the cycle in which a `DELAY_HOLD` clear and a new
  mute meet; that rule rests on the RTL and its mutants (Verification,
  ECO 1 phases).
- The guard's weight mask acts only where the fetch order already gives zero
  samples, so its mutants are not visible at the ports (Verification,
  Mutants).
- Of the eight survivors that extra mutant draws (`--seed 2` and `3`) left
  in the release's own logic, one (a ring node request synchronizer
  without reset) is now caught by a withdrawn write in the resets run. The
  other seven change no behaviour that the specification defines, each for
  the reason given in the verification plan (Mutants). Two of them, on bit 7
  of a fetch request word, change only the cycles in which pixels issue,
  which no check of the bench can see, and a muted channel can then make
  more requests in a line than the frame bound outside the limits allows
  for.
- The ECO's bench runs take 27 s together on a quiet machine and up to
  39 s under load (38.5 s in run part-eco1-t7), at the edge of the bench's
  40 s budget.
- The sizing step after the ECO's route sizes only cells with free sites
  to their right; in delay generator 7 most cells on the tracker loop had
  none (46 cells on the failing paths), so the loop keeps 45 ps where the
  release kept 35 ps.

The hand-off corrections of 1.1 and where they stand:

| correction | state |
|---|---|
| top's functional setup beside the latch | flat timing and the README give the worst flip-flop and macro slack (+0.214 ns at the top, +0.045 ns flat in 1.1) and the latches' paths to their ports (+0.437 ns at the top) |
| integration notes brought to the release figures | done with the figures of 1.1's record runs (tap currents, power, clock spread, setup beside the latch, views, antenna and extra DRC rules); 1.1 has no release run to confirm them |
| antenna data in both LEFs | written by `scripts/lef_antenna.py` into the 1.1 views, checked by `make check-views` and shown failing by `make check-views-spoiled`; the top's 1.1 sign-off reads the partition's LEF for its macro checks, but its antenna check reads the top's database, whose partition master is 1.0's view without antenna data, so the stricter antenna reading of the GDS holds those inputs |
| clock spread | `scripts/clock_spread.py` (`make check-clock-spread-eco1`), table below |
| extra DRC rules on the top | no marker on the 1.1 top in its record run top-eco1-t2 (10,910 s, most of it in one deck on one core), as on the 1.0 top (run top-drc1); nothing to fix |
| two unloaded spine buffers | removed by the top's ECO (`flow/eco1/remove_unloaded.tcl`); the 1.0 spine script makes a strip tap for every leaf before assigning sinks, and its next base release must remove taps left without sinks and stop when a spine buffer drives nothing |

Clock insertion delay over every register and macro clock pin, smallest to
largest and skew, in ns, from the sign-off runs' extraction (1.1: runs
part-eco1-t7 and top-eco1-t2; 1.0: runs part-v9 and top-v9). At the top,
the partitions are their Liberty views and count as macro pins; flat counts
every register of the chip.

| clock | level | slow, 1.1 | slow, 1.0 | fast, 1.1 | fast, 1.0 |
|---|---|---|---|---|---|
| `clk` | partition | 2.291 to 2.814 (0.523) | 2.276 to 2.801 (0.524) | 0.982 to 1.198 (0.216) | 0.976 to 1.192 (0.216) |
| `clk` | top, registers | 4.768 to 6.182 (1.415) | 4.768 to 6.182 (1.414) | 2.095 to 2.714 (0.619) | 2.096 to 2.714 (0.618) |
| `clk` | flat | 4.768 to 6.182 (1.415) | 4.768 to 6.182 (1.414) | 2.095 to 2.714 (0.619) | 2.096 to 2.714 (0.618) |
| `ring_clk` | partition | 0.726 to 0.741 (0.014) | 0.728 to 0.741 (0.013) | 0.293 to 0.307 (0.015) | 0.293 to 0.308 (0.015) |
| `ring_clk` | top, registers | 3.555 to 3.802 (0.248) | 3.555 to 3.803 (0.248) | 1.570 to 1.665 (0.095) | 1.570 to 1.665 (0.095) |
| `ring_clk` | flat | 3.259 to 3.802 (0.544) | 3.261 to 3.803 (0.542) | 1.442 to 1.665 (0.222) | 1.443 to 1.665 (0.222) |

The partition's new flops hang on clock leaves, nets that drive registers
and no clock gate, so its `clk` spread is the release's. In run
part-eco1-t5 some had joined nets above the leaves and were clocked
0.5 ns early (skew 1.059 ns).

## Release 1.2 (ECO 2)

Release 1.2 repairs two faults of 1.0 and 1.1 on 1.1's routed databases.

- A write of `DEMOD_SHIFT` after the stop command, while a frame was still
  demodulated, gave one or two pixels the rounding constant of the old
  shift with the shift of the new one (up to 16,384 LSB off). The
  demodulator now carries the shift with each pixel from the stage that
  forms the rounding constant to the shifter, so a write takes effect from
  one pixel on (Interface, Combination and demodulation). No other
  register is read at more than one pipeline stage for the same pixel or
  event.
- Sign-off held the SRAMs' `A_DOUT` pins to the design limit of 0.3 pF,
  since the kit's Liberty states their limit as 6.4e-14 in a picofarad
  library. The configurations of 1.2 read the corrected Liberty copies
  that the flow reads, so both levels hold every `A_DOUT` pin to 0.064 pF,
  where the pins' tables end. `make check-macro-pin-load-eco2` reports the
  worst load of each level from its sign-off run.

The RTL, bench and constraint changes are the patches in `eco/eco2/`,
applied after ECO 1's to copies under `build/eco2`. The bench's far run
gains a phase of six frames, each with one write of `DEMOD_SHIFT` during
demodulation (15 to 0 and 0 to 15, one cycle later each frame), which
fails on 1.1's RTL (five frames, nine pixels) and passes on 1.2's
(Verification, ECO 2 phase). The top's change is made on its routed
database by `flow/eco2/top_eco.tcl` (Implementation plan, ECO 2). No read
data net of 1.1 exceeds 0.064 pF (partition 52.4 fF, top 33.5 fF at the
slow corner, run record top-eco2), so the partition of 1.2 is 1.1's
database, copied with its views, and the top needs no buffer.

![The routed top of 1.2 (release run top-eco2-v1), drawn by `make swb_eco2-image`](runs/swb_eco2_routed.png)

What has run, recorded in run record top-eco2 (the release run in run
record top-eco2-v1):

| item | result |
|---|---|
| bench, lock and design checks of both ECO 2 configurations | PASS (the far run's new phase included) |
| equivalence of the edit on 1.1's synthesized top with the synthesized patched RTL (Yosys) | proved at 28,457 points; the unedited netlist fails at 60 |
| ECO trial on 1.0's routed top (run eco2-t1) | 507 shifter cells, 26 copied, 42 new cells, 76 nets routed again with no violation; setup +2.48 ns into the IQ registers, hold +0.10 ns; the top's worst slacks unchanged |
| ECO on 1.1's routed top (run eco2-t2, `make swb_eco2-eco`) | the same edit, routed with no violation; the top's worst slacks are the release's (0.00 ns setup, +0.04 ns hold) |
| worst `A_DOUT` loads | 52.4 fF (partition, 1.0 and 1.1), 33.5 fF (top, 1.0) |
| ECO at 8 threads, the release runs' count, to its views (run eco2-t3, `make swb_eco2-views NUM_CORES=8`) | the same edit, routed with no violation, worst slacks 0.00 / +0.04 ns; hand-off views of both levels written; stricter antenna reading of the top's GDS PASS (302 markers between 200 and 220, worst 207.0) |
| partition record run part-eco2-t1 (`--record`) | SIGNOFF FAIL on frozen and goals only: the command refuses a frozen start equal to the final layout, and 1.2's partition is 1.1's database. Every other check passed, the kit's extra DRC rules included; its figures, now in `runs/signoff.csv`, equal 1.1's record in every digit (setup +0.045218 ns, hold +0.050406 ns, 63.972 mW) |
| partition frozen table (commit a9b0e67) | 1.1's table, against 1.0's partition, with ECO 1's goals; `--only frozen,goals` passed frozen and every goal it measures. `make check-part-unchanged-eco2` holds the hand-off copies to 1.1's files (13 files equal; seen failing on an edited copy, a missing file and an empty list) |
| own checks on eco2-t3 and the record runs' folders | scan shift (both levels), four-state, utilization (52.60%), views (within 0.25 ps), flat timing (func slow +0.045 ns for flip-flops and macros, +0.498 ns latch to port; shift +0.208 ns; hold +0.143 ns slow, +0.046 ns fast) and read data loads (partition 52.4 / 42.1 fF, top 33.5 / 27.3 fF, slow / fast) PASS |
| top figures of the record (run top-eco2-f1, `--record --only` the eight checks that give them) | bench, size, placement, routing, power, slack, constrained and exceptions PASS; 303.2 mW, setup 0.000 ns (the lockup latch), hold +0.046 ns, 17,021 synthesized cells, written to `runs/signoff.csv` |
| the kit's extra DRC rules on the top's GDS (run top-eco2-drc, `--only drc`) | main rules and five of the six extra-rule decks: no marker; deck 4 had not ended after 5 h 15 min at the lowest priority, so the extra rules are not read in full on 1.2 |
| release run (runs part-eco2-v1 and top-eco2-v1, `make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release` from a clean clone, in two parts) | SIGNOFF PASS with `--release` at `swb_part_eco2` (31 checks) and `swb_eco2` (33 checks, levels, goals and faults among them), the record's figures in every digit: partition setup +0.045 ns, hold +0.050 ns, 63.97 mW; top setup 0.000 ns (the lockup latch), hold +0.046 ns, 303.2 mW. Every own check PASS: stricter antenna reading (302 markers between 200 and 220, worst 207.0), scan shift of both levels, four-state, flat timing (func slow +0.045 ns), utilization 52.60%, IR at 1.25 times peak (VDD 0.794%, VSS 0.678% of 1.2 V over both levels), views within 0.001 ns, clock spread (largest register skew 0.523 ns partition, 1.414 ns top), read data loads (52.4 fF partition, 33.5 fF top, slow corner) and the partition's 13 files equal to 1.1's |

Figures of this table come from commit 9db26a7's flow (a9b0e67 for the
frozen table, 60f1c96 for runs top-eco2-f1 and top-eco2-drc, whose flow
is 9db26a7's) in this checkout's cache (run record top-eco2), but for the
release run's row, which comes from commit 0b68d4e, whose flow is
a9b0e67's, in a clean clone's own empty cache (run record top-eco2-v1).

Closed in 1.2: the demodulator repair and the read data limit at both
levels, the release run (SIGNOFF PASS with `--release` at both levels and
every own check), the top's levels check, the clock spread check and the
IR and current density check on both levels' full release reports, and
the goals of `swb_eco2`, which its release run checked (5 of 5).

What is open in 1.2:

- The release run was one clean-clone build in two parts, not one
  uninterrupted command, as said above; such a command has not run on
  this machine. Every stage is content-hashed, and the partition of 1.0
  built for it equals, byte for byte, the one built two sessions before in
  this checkout's own cache (run record top-eco2-v1).
- No full record run (`--record`) of either level. The record holds the
  partition's figures from part-eco2-t1 and the top's from top-eco2-f1,
  and the release run matched both in every recorded figure.
- The kit's extra DRC rules on the 1.2 top: deck 4 has not ended in any
  run (top-eco2-drc); the other decks and the main rules found no marker.
  The release run leaves the extra rules out at both levels.

Weaknesses of 1.2 found so far:

- The new phase uses one channel a partition, so at shift 15 almost every
  value is 0 or 1. It tests the switch between two shifts, not rounding at
  shift 15 in general, and covers pixels 104 to 111 of line 0, where
  pixels flow every cycle, not the gaps at line starts.
- A write from 0 to 15 shows the old fault only where y lies from -16,384
  to -2 or at 16,384 and above; the frames from 15 to 0 catch it every
  time.
- A design that applies the write a fixed number of cycles late would pass,
  since the specification gives no latency for it.
- The bench runs took 61 s together under this session's load against the
  declared 40 s (the command notes it and passes). The new phase adds
  about 27,500 cycles, 2.1% of all runs.
- The sign-off command's antenna check at the top notes `not checked, for
  want of ANTENNAGATEAREA in the LEF: the inputs of swb_part`. The top's
  database carries the partition master that its 1.0 flow read from 1.0's
  views, which have no antenna data (0 of 176 inputs with a gate antenna
  model in the ECO's database), so the partition inputs at the top are
  held only by the stricter antenna reading of the top's GDS. The same
  holds for 1.1.

## Targets and results (release 1.0)

Figures come from the release run of commit c1b58ba (runs part-v9 and
top-v9, run record top-v9), unless a row names another run. The record
run of the same commit (runs part-v6 and top-v8) gave the same figures.
The partition's figures are those of runs part-v4 and part-v5 as well,
since its flow did not change; the top's differ from run top-v5 by the
ECO's 112 buffers.

| target | requirement | measured | run |
|---|---|---|---|
| core clock, setup at slow corner with OCV | 8.695 ns, 260 ps uncertainty | partition +0.035 ns in `func`, +0.370 ns in `shift`; top 0.000 ns in `func`, set by a scan lockup latch that borrows (+2.129 ns in `shift`), no register path misses | part-v9, top-v9 |
| hold, every corner | 50 ps uncertainty | partition +0.043 ns (fast corner); top +0.046 ns (fast corner, an IQ SRAM data pin), +0.143 ns at the slow corner | part-v9, top-v9 |
| frame completion, 8 lanes | at most 1,600 cycles | 1,253 cycles in the workload run, 1,409 in the 32-line conflict run, 2,230 in the stall run (outside the geometry limits on purpose) | part-v9, top-v9 |
| partition utilization | 52% on the routed database | 52.08% at 1,670 x 1,682.1 um | part-v9 |
| partition outline | 2,800,000 to 2,818,000 um2 | 2,809,107 um2 | part-v9 |
| cells, partition | 108,000 planned (twice the synthesized 54,000; first estimate 17,000) | 53,556 logic cells synthesized, 70,669 placed | part-v9 |
| cells, top's own logic | 14,000 planned, ceiling 28,000 | 15,575 logic cells synthesized, 28,466 placed | top-v9 |
| slew, capacitance, fanout | Liberty and SDC limits | met at both levels (the sign-off command counts antenna diodes as capacitance, not fanout) | part-v9, top-v9 |
| clock skew and slew | registers on port paths near the mean, 150 ps clock slew | met at both levels (worst clock slew 95.5 ps in the partition, 87.8 ps at the top) | part-v9, top-v9 |
| static IR drop | 2% a rail at 1.25 times peak power, levels added | both levels added at 1.25 times peak: 0.786% on VDD (9.4 mV), 0.671% on VSS; each level under 0.8% at peak (partition 0.091%, top 0.543%) | part-v9, top-v9 |
| current density on straps and vias | under 70% of the DC limit at 1.25 times peak power | worst strap a top Metal1 VSS rail at x 1,724 um, y 1,777 um at 29.6% of the DC limit, worst via the partition's VSS via stack (Via1 to Via3) at x 886.80 um, y 971.46 um at 4.0% of it (`make check-power-margin`) | part-v9, top-v9 |
| power | peak, every SRAM accessed each cycle | partition 63.2 mW; top 300.3 mW in all | part-v9, top-v9 |
| antennas | none over the rule | none at either level in the sign-off command, which reads no antenna values at the partitions' pins; in the stricter reading of the top's GDS none over 220 (294 markers between 200 and 220, which that reading accepts), against 12 in run top-v4 (one gate at 433.8), 148 in run top-v1 and 22 in run top-v2 | part-v9, top-v9 |
| DRC and LVS | kit decks, no waiver | both levels pass; the top with the partitions and SRAMs as black boxes and without the kit's extra rules, density not checked at either level | part-v9, top-v9 |
| gate-level bench | the bench on the netlists | passes at both levels | part-v9, top-v9 |
| scan | 4 + 1 chains a level, 25 at the top | all chains shift on the final netlists (5 and 25) | part-v9, top-v9 |
| coverage | 90% of lines and branches | partition 99.6% and 99.6%, top 99.4% and 99.2% | part-v9, top-v9 |
| mutants | 85% of all and 70% of control mutants | partition 90% and 90%, top 100% and 100% | part-v9, top-v9 |
| flat timing across the hierarchy | both corners, both modes | setup 0.000 ns (the lockup latch) in `func` and +0.370 ns in `shift` at the slow corner, hold +0.143 ns slow and +0.046 ns fast, no violating endpoint | part-v9, top-v9 |
| hand-off views | Liberty arcs equal to the routed timing | every arc of the top's views within 0.25 ps at each corner and mode, against a tolerance of 1 ps (`make check-views`) | top-v9 |
| routed paths of the design review | R4 and R5 | acquisition broadcast +4.62 ns to partition 3, IQ read +1.24 ns (`make swb-final-timing`) | top-r10 |

## What is closed and what is open

This section is release 1.0's; the open items of releases 1.1 and 1.2 are
listed under "Release 1.1 (ECO 1)" and "Release 1.2 (ECO 2)" above, and
their sign-off misses stand in `signoff/pending`, which is empty.

Closed:

- The specification (Interface), the implementation plan, the design
  review table, the verification plan, the integration notes and the IR
  and electromigration report, all in `doc/`.
- Python reference model (`model/`) and its generated cases.
- RTL of both levels (`rtl/`), with 8 lanes, frozen as stated above.
- Self-checking testbench (`tb/swb_tb.sv`), twelve runs, all passing,
  among them a stalled partition, core resets at 14 points of a combined
  frame, a shot that finds both halves in use and a ring node whose answer
  still waits when the next request arrives.
- Constraints of both levels in modes `func` and `shift` (`constraints/`).
- Make-driven flow from RTL to GDS with content-hashed stages (`Makefile`,
  `flow/`), the ECO stage of both levels on their routed databases, and
  the hand-off views of both levels (`make handoff`), held to their
  databases by `make check-views`.
- Scan: flops swapped at the floorplan and stitched by placement, lockup
  latches and port buffers at the top's scan outputs, and the shift
  simulation through every chain (`scripts/scan_shift.py`).
- Clock trees: banks and IQ SRAMs hung on the register tree, the top's
  spine balanced against the partitions' views, each combiner stage on one
  tree.
- Sign-off of both levels with recorded figures (SIGNOFF PASS with
  `--record`, runs part-v6 and top-v8 of commit c1b58ba).
- Release 1.0: the release run of commit c1b58ba from a clean clone
  (runs part-v9 and top-v9), SIGNOFF PASS with `--release` at both levels
  and every own check passing, with the figures of the record run.
- The stricter antenna reading of the top's GDS, which failed on one gate
  in runs top-v4 and top-v5: the top's ECO now puts a `buf_4` beside each
  partition output pin ahead of the hold cells that it drives (run
  top-v8). Run top-v6 had also buffered the `buf_2` repeaters on
  partition 3's ring outputs; those buffers stood 290 um from their pins
  and the rerouted nets went round the partition, which failed the slew
  and capacitance limits.
- The misses of release run top-v1 (the partition's clock-gate enable slew
  and the top's setup on combiner stage B), met since run top-v2.
- The top's ECO on the layout of commit 5590502, which stopped in run
  top-v3. It now puts diodes on every changed net that holds a top port,
  splits a net that the extracted layout reads over its capacitance limit,
  and routes its antenna repair with congestion allowed (run top-e4).
- The top's grid: staggered taps on three TopMetal2 straps each and 24 um
  straps, which took the top's drop from 15.1 mV to 6.5 mV at peak.
- Own checks: four-state simulation after reset, scan shift, flat timing,
  utilization, IR at 1.25 times peak with current density, the hand-off
  views and the stricter antenna reading (`scripts/`), each seen to fail on
  a bad input.

Open in 1.0: nothing of the sign-off command or of the own checks. The
known weaknesses below stay; the first of them is what release 1.1 fixes.

Known weaknesses:

- A channel delay that decreases within a line (only a wrap of R or T, far
  outside the geometry limits) stalls the partition until a core reset
  (Interface, Geometry limits). The `limits` run keeps clear of it. The
  `stall`, `drop` and `resets` runs raise a transmit step beyond the
  limits on purpose, where the result is still defined.
- Five mutants survive at the partition. Three are equivalent in function
  (a never-reset `frame_lines`, `line` cleared in every idle cycle, a bank
  enable stuck at 1). Two change only what the specification leaves free:
  a stuck `reg_strobe` makes a read sample its register one cycle later,
  and an inverted `flush` in one channel's request delays a frame by at
  most one cycle. The verification plan (Mutants) gives each argument.
- The specification does not say whether `clk` may stop during a reset.
  The bench stops it for three resets to see the asynchronous clear alone,
  and the integration notes ask for both clocks to run.
- The scan shift simulation is two-state, at zero delay, and checks shift
  only, not capture.
- The ECO's repair of routed nets has been fragile: its capacitance repair
  stopped with `EST-0104` after direct database edits (run top-r8), and
  its setup repair with `GRT-0703` on the top's scan lockup latches (run
  top-r9). Long nets are therefore buffered at placement with a 60%
  capacitance margin, the top's ECO keeps the nets on partition pins out
  of its setup repair, and it buffers only a driver that is slower than
  0.6 ns on a path short of its margin.
- The top's worst hold endpoints are IQ SRAM pins: a data pin at
  +0.046 ns in run top-v8, an address pin at +0.047 ns in run top-v4. On
  the address pin the ECO's route shortened its net (0.135 to 0.112 pF),
  and the faster slew raised the SRAM's hold time, after the hold repair
  had read the pin over its margin (run top-e4).
- The top ECO's hold repair inserts 224 delay cells, most of them on the
  partitions' sample-bus inputs, of which 119 of 448 read under its
  0.06 ns margin after routing (run top-e4). Run top-v2 needed 8. The cause
  of the difference was not worked out.
- The sign-off command counts the partition's antenna diodes as
  capacitance and not as fanout. Two partition nets drive nine and eleven
  pins with the diodes of the ECO's antenna repair (run part-v2), and one
  top net drives nine (run top-v4).
- The ECO's fast-corner extraction holds 0.786 times the nominal
  capacitance, where sign-off takes 0.88, because OpenROAD's `adjust_rc`
  scales from the extracted values. The ECO therefore reads hold about
  20 ps worse than sign-off and repairs more than it must. It is left as
  built, since both signed-off levels were built with it. The hand-off
  SPEF of the fast corner holds 0.88.
- The top's clock spine runs from the west edge's port to the die's
  centre. Its latency (3.7 ns to the partitions' pins) is set by about
  6 mm of wire, and a 700 um spine pitch saved only 0.22 ns (run top-t2).
- The bank and IQ SRAM Liberty files state the read-data load limit as
  6.4e-14 in a picofarad library. The flow reads corrected copies (64 fF)
  made under `build/lib`. Sign-off of 1.0 and 1.1 holds the SRAM outputs
  to each level's design limit of 0.3 pF; sign-off of 1.2 reads the
  corrected copies and holds them to 0.064 pF. The partition's constraints of commit f1246aa
  gave no design limit, so run part-f1 held the bank outputs to none; their
  largest load is 44.2 fF at the slow corner (run part-e5). The limit was
  added in commit 23ed264.
- The stricter antenna check accepts metal ratios up to 220 against the
  rule's 200, as the sign-off command's notes for this kit allow for that
  reading. 294 markers of runs top-v4 and top-v8 fall there, the largest
  group the bank SRAMs' own data inputs at up to 207.
- The ECO's buffers on partition output pins are placed by the legalizer
  at the nearest free row, which lies up to 50 um from the pin for the
  hold cells' pins; the ratio behind each new `buf_4` was not read on its
  own, only the whole GDS in the stricter reading. A `buf_2` on a
  partition pin line as long as the worst one reads about 220, at the
  edge of what that reading accepts.
- The top's LEF gives no antenna areas on its pins and its inputs carry no
  diodes, so the chip's router cannot judge its own wires to them.
- The top's hand-off LEF marks the L with an OVERLAP shape and leaves the
  notch without obstructions, because the sample bus pins on the notch's
  edges are reached from inside it. The routed database blocks the notch
  on every layer.
- The top's DRC leaves the kit's extra rules out, and sign-off checked no
  density at either level. In release mode the command runs the extra
  rules at neither level, since each holds over 10,000 cells. The
  partition passed them in its record runs (runs part-v4 and part-v6).
- Stage stamps hash the flow's settings and the files they name, not the
  Makefile's own recipes.

CI (`.ci/run`, which runs `make ci`) passed from a clean clone with an
empty HOME on commit 98cb79a, whose flow is that of c1b58ba (24 minutes,
beside a running release run). It now also runs the lock, design and bench
checks of both ECO 1 configurations, and passed so from a clean clone with
an empty HOME on commit 346a12c (20 minutes; the clone has no lock beside
it, so the lock check read not applicable there), and again on commit
89b0878, with the ECO's sizing step, the leaf joins and the withdrawn-write
check of the bench (23 minutes, beside two sign-off runs). It now also
runs the lock, design and bench checks of both ECO 2 configurations. From
a clean clone of commit 347b3ba with an empty HOME, beside a release run
and an ECO run, every sign-off part of CI passed, the ECO 2 configurations
included; its flow part was still in the partition's floorplan when this
page was last written. CI as a whole passed on commit f72d533 (33
minutes), the ECO 2 configurations included, and on commit 0b68d4e (49
minutes).

## Use

Tools that the project needs, all installed on the build machine: the
`signoff` command (the project's sign-off), OpenROAD with
OpenROAD-flow-scripts (`FLOW_HOME`, default `/opt/orfs/flow`), Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout with its Python module
(`PYTHON_EXE`), and Python 3.11 with PyYAML and NumPy. The IHP SG13G2 PDK
is read from `PDK_ROOT`.

| command | what it does |
|---|---|
| `.ci/run` | the test command: installs what it needs, then `make ci` |
| `make ci` | RTL checks of both levels (lock, design, bench, coverage, mutants), the partition through placement with its checks, the early sign-off of both levels, the floorplan check and the four-state check |
| `make swb_part-place`, `make swb-place` | one level through detailed placement |
| `make swb_part-views` | the partition's abstract and one Liberty view per corner |
| `make LEVEL-eco` | a level's ECO on its routed database (extraction, repairs, routing of the changed nets) |
| `make handoff` | release 1.2: both levels' GDS, LEF with antenna data, Liberty of both modes at three corners, netlists, SPEF of each corner and SDC of each mode under `build/handoff/` |
| `make signoff` | release 1.2: the stages of 1.0 and ECO 1, ECO 2 on both levels with their hand-off views, the sign-off command at `swb_part_eco2` and `swb_eco2`, then the own checks on the ECO's databases |
| `make own-checks` | release 1.2: scan shift, four-state, flat timing, utilization, IR and current density, hand-off views, stricter antenna reading, clock spread, read data loads, the partition's copies against 1.1's files |
| `make swb_part_eco2-eco`, `make swb_eco2-STAGE` | ECO 2: the partition's copy of 1.1, and one stage of the top (synth, eco, final, gds, views) |
| `make swb_eco2-image` | the picture of 1.2's routed top, `runs/swb_eco2_routed.png` |
| `make signoff-1.1`, `make handoff-1.1`, `make own-checks-1.1` | the same for release 1.1, with its views under `build/handoff-1.1/` |
| `make LEVEL-STAGE` for `swb_part_eco1` and `swb_eco1` | one stage of ECO 1 (synth, eco, final, gds, views) |
| `make signoff-1.0`, `make handoff-1.0`, `make own-checks-1.0` | the same for release 1.0, with its views under `build/handoff-1.0/` |
| `make check-views-spoiled` | shows each part of the 1.1 views check, the antenna data included, failing on a spoiled view (`check-views-spoiled-1.0` for 1.0's) |
| `make check-antenna-strict` | the top's GDS in the stricter reading of the kit's antenna deck (about 30 minutes) |
| `make check-antenna-strict-spoiled` | shows that check failing on an inverter with a 1 mm Metal2 wire |
| `make power-report` | regenerates `doc/power.rst` from the sign-off runs named in the Makefile |
| `make swb-final-timing` | the finished top's worst paths, acquisition broadcast, IQ read path, sample bus and partial sums, on the sign-off run's extraction |
| `python3 tests/gen_cases.py` | regenerates the model's cases |

`build/` may be a link into a cache; stages rerun only when the content of
their inputs changes.
