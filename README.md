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

![The routed top with its four partitions (run top-v2)](runs/swb_routed.png)

The design is not signed off. The release run of commit 46e3605 (runs
part-v2 and top-v2, run record top-v2), one `make signoff
SIGNOFF_FLAGS=--release` from a clean clone with an empty build folder,
passed every check of the sign-off command at both levels but one recorded
figure: the partition's count of endpoints under timing exceptions, 8,204
against 8,190 recorded from run part-e5, which the record holds exactly and
which moves with the layout. Its other failures are rows of the pending
list, held over from run top-v1, whose items now pass. Of the project's
own checks, all passed but the stricter antenna reading of the top's GDS,
which found two hold cells on partition outputs over its bar (ratios 340.6
and 315.4), down from 148 markers in run top-v1.

The recorded figures must therefore be written by a run of their own
(`make signoff SIGNOFF_FLAGS=--record`), since the command refuses to
record in a release run. That run of commit 5590502, which also keeps a
partition output's antenna diode on the port's own net (runs part-v3 and
top-v3, run record top-v3), stopped in the top's ECO: twelve of its
rerouted nets broke the antenna rule, and the route after their repair
refused the new guides (`DRT-0352`). The partition of that run passed
the sign-off command (run part-v3, SIGNOFF PASS), and its figures are the
partition's rows of `runs/signoff.csv`. Release 1.0 needs the top's stop
mended, then the top's record and one `make signoff
SIGNOFF_FLAGS=--release` of the same flow from a clean clone (see Open).

The last run that passed the sign-off command at both levels is the `make
signoff` of commit f1246aa from a clean checkout (runs part-f1 and top-f1,
run record top-f1).

RTL was frozen at commit 1360493. Two changes followed, each with its
reason from a report named in its commit: the combiner's sum of its four
FIFO heads was split over two more cycles (commit a9288f8), since the top
of run top-r4 missed setup by 0.892 ns on it, and the combiner became a
tree of three stages (commit c4501db), since the top of run top-r5 still
missed by 0.495 ns with its FIFOs spread over 4 mm and crowded the strip's
inside corner. The findings on the tree before it was written are C1 to C6
of the design review.

## Targets and results

Figures come from the release run of commit 46e3605 (runs part-v2 and
top-v2, run record top-v2), in which every check but the partition's
recorded figure passed, unless a row names another run.

| target | requirement | measured | run |
|---|---|---|---|
| core clock, setup at slow corner with OCV | 8.695 ns, 260 ps uncertainty | partition +0.041 ns in `func`, +0.327 ns in `shift`; top 0.000 ns in `func`, set by a scan lockup latch that borrows (+2.130 ns in `shift`), no register path misses | part-v2, top-v2 |
| hold, every corner | 50 ps uncertainty | partition +0.042 ns (fast corner); top +0.036 ns (fast corner), +0.167 ns at the slow corner | part-v2, top-v2 |
| frame completion, 8 lanes | at most 1,600 cycles | 1,253 cycles in the workload run, 1,409 in the 32-line conflict run, 2,230 in the stall run (outside the geometry limits on purpose) | part-v2, top-v2 |
| partition utilization | 52% on the routed database | 52.12% at 1,670 x 1,682.1 um | part-v2 |
| partition outline | 2,800,000 to 2,818,000 um2 | 2,809,107 um2 | part-v2 |
| cells, partition | 108,000 planned (twice the synthesized 54,000; first estimate 17,000) | 53,556 logic cells synthesized, 70,743 placed | part-v2 |
| cells, top's own logic | 14,000 planned, ceiling 28,000 | 15,575 logic cells synthesized, 28,040 placed | top-v2 |
| slew, capacitance, fanout | Liberty and SDC limits | partition met (closest: a bank data output at 52.4 fF against 64 fF); top met (closest: 285.7 fF against 300 fF, IQ SRAM enable slew 0.47 ns against 0.595 ns, fanout 8) | part-v2, top-v2 |
| clock skew and slew | registers on port paths near the mean, 150 ps clock slew | met at both levels (worst clock slew 96.8 ps in the partition, 95.5 ps at the top) | part-v2, top-v2 |
| static IR drop | 2% a rail at 1.25 times peak power, levels added | both levels added at 1.25 times peak: 0.786% on VDD (9.4 mV), 0.671% on VSS; each level under 0.8% at peak (partition 0.091%, top 0.543%) | part-v2, top-v2 |
| current density on straps and vias | under 70% of the DC limit at 1.25 times peak power | worst strap a top Metal1 rail at x 1,725 um, y 1,792 um at 43.8% of the limit, worst via the TopVia2 array of the tap at x 6,773 um at 5.1% (`make check-power-margin`) | part-v2, top-v2 |
| power | peak, every SRAM accessed each cycle | partition 63.2 mW; top 300.2 mW in all | part-v2, top-v2 |
| antennas | none over the rule | none at either level in the sign-off command, which reads no antenna values at the partitions' pins; in the stricter reading of the top's GDS 148 markers over a ratio of 220 in run top-v1 and 22 in run top-v2 (two hold cells on partition outputs, up to 340.6) | part-v2, top-v2 |
| DRC and LVS | kit decks, no waiver | both levels pass; the top with the partitions and SRAMs as black boxes and without the kit's extra rules, density not checked at either level | part-v2, top-v2 |
| gate-level bench | the bench on the netlists | passes at both levels | part-v2, top-v2 |
| scan | 4 + 1 chains a level, 25 at the top | all chains shift on the final netlists (5 and 25) | part-v2, top-v2 |
| coverage | 90% of lines and branches | partition 99.6% and 99.6%, top 99.4% and 99.2% | part-v2, top-v2 |
| mutants | 85% of all and 70% of control mutants | partition 90% and 90%, top 100% and 100% | part-v2, top-v2 |
| flat timing across the hierarchy | both corners, both modes | setup 0.000 ns (the lockup latch) in `func` and +0.327 ns in `shift` at the slow corner, hold +0.167 ns slow and +0.036 ns fast, no violating endpoint | part-v2, top-v2 |
| hand-off views | Liberty arcs equal to the routed timing | every arc of the top's views within 0.24 ps at each corner and mode, against a tolerance of 1 ps (`make check-views`) | top-v2 |
| routed paths of the design review | R4 and R5 | acquisition broadcast +4.62 ns to partition 3, IQ read +1.24 ns (`make swb-final-timing`) | top-r10 |

## What is closed and what is open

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
- Sign-off of both levels from one `make signoff` on a clean checkout
  (runs part-f1 and top-f1), with every own check of that commit passing.
- The misses of release run top-v1: the partition's clock-gate enable slew
  (its ECO now repairs slew with a 20% margin) and the top's setup on
  combiner stage B (its ECO repairs setup to 0.3 ns and buffers slow
  drivers on paths short of that), both met in run top-v2.
- The top's grid: staggered taps on three TopMetal2 straps each and 24 um
  straps, which took the top's drop from 15.1 mV to 6.5 mV at peak.
- Own checks: four-state simulation after reset, scan shift, flat timing,
  utilization, IR at 1.25 times peak with current density, the hand-off
  views and the stricter antenna reading (`scripts/`), each seen to fail on
  a bad input.

Open (the misses of sign-off and of the own checks also stand in
`signoff/pending` with their figures):

- The stricter antenna reading of the top's GDS: two hold cells on the
  `ps_data` outputs of partitions 0 and 2, at ratios 340.6 and 315.4 (run
  top-v2). The partition's ECO had buffered its output ports again and left
  the wire up to each pin without its diode. Commit 5590502 keeps those
  ports unbuffered (runs part-v3 and top-v3).
- The top's ECO on the layout of commit 5590502: twelve hold cells on the
  top's input ports over the antenna rule, and the route after their
  repair stopped with `DRT-0352` (run top-v3). With a diode before the
  route on every changed net, one antenna net was left (trial top-e3, run
  record top-v3). Two long nets of that top's flow read 0.31 pF against
  0.30 pF at the ECO's input, and its repair left them.
- The top's recorded figures (`runs/signoff.csv`), to be written by a run
  with `--record` of the flow that the release will use. The partition's
  rows come from run part-v3 and hold while no partition input changes.
- Release 1.0: one `make signoff SIGNOFF_FLAGS=--release` from a clean
  clone, with that flow and its recorded figures.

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
- The specification does not give the ring cycle in which a node first
  sees its core domain out of reset, so the bench compares the five nodes
  with one another after a core reset rather than with a fixed cycle. It
  also does not say whether `clk` may stop during a reset. The bench stops
  it for three resets to see the asynchronous clear alone, and the
  integration notes ask for both clocks to run.
- The scan shift simulation is two-state, at zero delay, and checks shift
  only, not capture.
- The ECO's repair of routed nets has been fragile: its capacitance repair
  stopped with `EST-0104` after direct database edits (run top-r8), and
  its setup repair with `GRT-0703` on the top's scan lockup latches (run
  top-r9). Long nets are therefore buffered at placement with a 60%
  capacitance margin, the top's ECO keeps the nets on partition pins out
  of its setup repair, and it buffers only a driver that is slower than
  0.6 ns on a path short of its margin.
- The top's worst hold endpoints are IQ SRAM address pins (+0.036 ns in
  run top-v2, +0.010 ns in run top-e2). The ECO sizes the drivers of long
  SRAM input nets to `buf_4` after its hold repair, which takes hold slack
  from such pins.
- The sign-off command counts the partition's antenna diodes as
  capacitance and not as fanout. Two partition nets drive nine and eleven
  pins with the diodes of the ECO's antenna repair (run part-v2).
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
  made under `build/lib`. Sign-off holds the SRAM outputs to each level's
  design limit of 0.3 pF. The partition's constraints of commit f1246aa
  gave no design limit, so run part-f1 held the bank outputs to none; their
  largest load is 44.2 fF at the slow corner (run part-e5). The limit was
  added in commit 23ed264.
- The stricter antenna check accepts metal ratios up to 220 against the
  rule's 200, as the sign-off command's notes for this kit allow for that
  reading. 296 markers of run top-v2 fall there, the largest group the bank
  SRAMs' own data inputs at up to 207.
- The top's LEF gives no antenna areas on its pins and its inputs carry no
  diodes, so the chip's router cannot judge its own wires to them.
- The top's hand-off LEF marks the L with an OVERLAP shape and leaves the
  notch without obstructions, because the sample bus pins on the notch's
  edges are reached from inside it. The routed database blocks the notch
  on every layer.
- The top's DRC leaves the kit's extra rules out, and sign-off checked no
  density at either level.
- Stage stamps hash the flow's settings and the files they name, not the
  Makefile's own recipes.

CI (`.ci/run`, which runs `make ci`) passed from a clean clone with an
empty HOME on commit e07a459 (24 minutes, beside two running flows), after
which only documents and run records changed.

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
| `make handoff` | both levels' GDS, LEF, Liberty of both modes at three corners, netlists, SPEF of each corner and SDC of each mode under `build/handoff/` |
| `make signoff` | both levels to GDS with their hand-off views, the sign-off command at each level, then the project's own checks |
| `make own-checks` | scan shift, four-state, flat timing, utilization, IR and current density, hand-off views, stricter antenna reading |
| `make check-views-spoiled` | shows each part of the views check failing on a spoiled view |
| `make check-antenna-strict` | the top's GDS in the stricter reading of the kit's antenna deck (about 30 minutes) |
| `make check-antenna-strict-spoiled` | shows that check failing on an inverter with a 1 mm Metal2 wire |
| `make power-report` | regenerates `doc/power.rst` from the sign-off runs named in the Makefile |
| `make swb-final-timing` | the finished top's worst paths, acquisition broadcast, IQ read path, sample bus and partial sums, on the sign-off run's extraction |
| `python3 tests/gen_cases.py` | regenerates the model's cases |

`build/` may be a link into a cache; stages rerun only when the content of
their inputs changes.
