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

![The routed top with its four partitions (run top-r10)](runs/swb_routed.png)

Both levels pass the sign-off command. One whole run gave SIGNOFF PASS at
the partition (run part-e5) and one at the top (run top-r10), each with
`--record`, and the project's own checks pass on those runs: scan shift
through the 5 and the 25 chains, the four-state run, flat timing across
the hierarchy at both corners in both modes, utilization 52.08%, IR at
1.25 times peak with both levels added (0.78% on VDD) and current density
(at most 50.5% of the allowed). The design is **not yet signed off** as
the project defines it, because that takes one `make signoff` from a clean
checkout, and the databases of these runs were built stage by stage in one
build folder as the flow changed (see Open).

RTL was frozen at commit 1360493. Two changes followed, each with its
reason from a report named in its commit: the combiner's sum of its four
FIFO heads was split over two more cycles (commit a9288f8), since the top
of run top-r4 missed setup by 0.892 ns on it, and the combiner became a
tree of three stages (commit c4501db), since the top of run top-r5 still
missed by 0.495 ns with its FIFOs spread over 4 mm and crowded the strip's
inside corner. The tree was reviewed before it was written (design review,
C1 to C6). An RTL change needs such a reason from here on.

## Targets and results

Figures name the run that made them; the runs are recorded in `runs/`.
Partition figures are from run part-e5 (flow of commit 6393482, whole
sign-off run with `--record` on commit 91907f5), top figures from run
top-r10 (flow of commit 6ebc2ff, whole sign-off run with `--record` on the
same checkout). Bench figures are from commit fb02ab0.

| target | requirement | measured | run |
|---|---|---|---|
| core clock, setup at slow corner with OCV | 8.695 ns, 260 ps uncertainty | partition +0.025 ns in `func`, +0.174 ns in `shift`; top 0.000 ns in `func`, set by a scan lockup latch that borrows (+1.71 ns in `shift`), no register path misses (-0.495 ns on the first combiner, run top-r5) | part-e5, top-r10 |
| hold, every corner | 50 ps uncertainty | partition +0.017 ns (fast corner); top +0.018 ns (fast corner), +0.130 ns at the slow corner (-0.194 ns in run top-r5) | part-e5, top-r10 |
| frame completion, 8 lanes | at most 1,600 cycles | 1,253 cycles in the workload run, 1,409 in the 32-line conflict run, 2,230 in the stall run (outside the geometry limits on purpose) | bench of commit fb02ab0 |
| partition utilization | 52% on the routed database | 52.08% at 1,670 x 1,682.1 um | part-e5 |
| partition outline | 2,800,000 to 2,818,000 um2 | 2,809,107 um2 | part-e5 |
| cells, partition | 108,000 planned (twice the synthesized 54,000; first estimate 17,000) | 53,556 logic cells synthesized, 70,565 placed | part-e5 |
| cells, top's own logic | 14,000 planned, ceiling 28,000 | 15,575 logic cells synthesized, 28,079 placed (size check passes) | top-r10 |
| slew, capacitance, fanout | Liberty and SDC limits | partition met (worst 281 fF); top met (worst 281.7 fF, IQ SRAM data input slew 0.47 ns against 0.595 ns, fanout 8) | part-e5, top-r10 |
| clock skew and slew | registers on port paths near the mean, 150 ps clock slew | met at both levels (worst clock slew 87 ps in the partition, 96 ps at the top) | part-e5, top-r10 |
| static IR drop | 2% a rail at 1.25 times peak power, levels added, 0.8% a level at peak | partition 0.08%; top 0.54% on VDD (6.52 mV) and 0.45% on VSS at peak, at the middle of partition 2; both levels added at 1.25 times peak 0.78% on VDD and 0.65% on VSS | part-e5, top-r10 |
| current density on straps and vias | under 70% of the limit at 1.25 times peak power | partition: worst strap a Metal1 rail at 22.2% of the allowed density, worst via Via3 at 5.7%; top: worst strap a Metal1 rail beside the inside corner at 50.5%, worst via TopVia2 at 5.1% (allowed = 70% of DCCURRENTDENSITY) | part-e5, top-r10 |
| power | peak, every SRAM accessed each cycle | partition 63.2 mW; top 300.4 mW in all, 272.4 mW of it in the four partitions and two IQ SRAMs | part-e5, top-r10 |
| antennas | none over the rule | none at either level | part-e5, top-r10 |
| DRC and LVS | kit decks, no waiver | both levels pass; the top with the partitions and SRAMs as black boxes and without the kit's extra rules, density not checked at either level | part-e5, top-r10 |
| gate-level bench | the bench on the netlists | passes at both levels | part-e5, top-r10 |
| scan | 4 + 1 chains a level, 25 at the top | all chains shift on the final netlists (5 and 25) | part-e5, top-r10 |
| coverage | 90% of lines and branches | partition 99.3% and 99.2%, top 99.2% and 99.0% | part-e5, top-r10 |
| mutants | 85% of all and 70% of control mutants | partition 90% and 80%, top 100% and 100% | part-e5, top-r10 |
| flat timing across the hierarchy | both corners, both modes | both levels read together with their sign-off extractions: setup 0.000 ns (the lockup latch) in `func` and +0.174 ns in `shift` at the slow corner, hold +0.130 ns slow and +0.018 ns fast, no violating endpoint (`make check-flat-timing`) | part-e5, top-r10 |
| routed paths of the design review | R4 and R5 | acquisition broadcast +4.62 ns to partition 3, IQ read +1.24 ns (`make swb-final-timing`) | top-r10 |

## What is closed and what is open

Closed:

- The specification (Interface, in `doc/`), the implementation plan, the
  design review table and the verification plan, all in `doc/`.
- Python reference model (`model/`) and its generated cases.
- RTL of both levels (`rtl/`), with 8 lanes, frozen as stated above, and
  the combiner tree reviewed before it was written.
- Self-checking testbench (`tb/swb_tb.sv`), twelve runs, all passing,
  among them a stalled partition, core resets at 14 points of a combined
  frame and a shot that finds both halves in use.
- Constraints of both levels in modes `func` and `shift` (`constraints/`).
- Make-driven flow from RTL to GDS and hand-off views (`make
  LEVEL-handoff`: GDS, LEF, Liberty one corner a session, netlist, SPEF,
  SDC of each mode), with content-hashed stages (`Makefile`, `flow/`), and
  the ECO stage of both levels on their routed databases (`make
  LEVEL-eco`, `flow/common/eco.tcl`).
- Scan: flops swapped at the floorplan and stitched by placement
  (`flow/common/scan_stitch.tcl`), lockup latches and port buffers at the
  top's scan outputs, and the shift simulation through every chain
  (`scripts/scan_shift.py`).
- Clock trees: banks and IQ SRAMs hung on the register tree, the top's
  spine balanced against the partitions' views, each combiner stage on one
  tap (`flow/swb/clock_spine.tcl`, `clock_balance.tcl`).
- The partition through the whole sign-off (run part-e5, SIGNOFF PASS).
- The top through the whole sign-off (run top-r10, SIGNOFF PASS): the combiner tree, no
  global-route overflow at the strip's inside corner, its ECO back in
  `make signoff` and converging, capacitance and slew met after the
  placement repair's wider margin, no antenna net.
- The top's grid: staggered taps on three TopMetal2 straps each and 24 um
  straps, which took the top's drop from 15.1 mV to 6.5 mV at peak.
- Own checks: four-state simulation after reset, scan shift, flat timing,
  utilization, IR at 1.25 times peak with current density (`scripts/`),
  each seen to fail on a bad input.

Open (`signoff/pending` is empty, since nothing failed in either whole
run):

- `make signoff` has not been run from a clean checkout on this commit.
  The signed-off databases were built stage by stage in one build folder
  as the flow changed; the partition's ECO script changed afterwards only
  in parts that the partition does not run (the top's diodes, driver
  sizing and setup guard), so a rebuild is expected to repeat both runs,
  but that is not shown.
- The top's clock spine was not shortened (see Known weaknesses).

Known weaknesses:

- A channel delay that decreases within a line (only a wrap of R or T, far
  outside the geometry limits) stalls the partition until a core reset
  (Interface, Geometry limits). The `limits` run keeps clear of it; the
  `stall`, `drop` and `resets` runs raise a transmit step beyond the limits
  on purpose, where the result is still defined.
- Mutants that survive at the partition, such as a stuck `reg_strobe` in
  the ring node, an inverted `state == FIRST` in the control and a bank
  enable stuck at 1 (the sign-off report lists them all).
- The specification does not give the ring cycle in which a node first
  sees its core domain out of reset, so the bench compares the five nodes
  with one another after a core reset rather than with a fixed cycle. It
  also does not say whether `clk` may stop during a reset; the bench stops
  it for three resets to see the asynchronous clear alone.
- The scan shift simulation is two-state, at zero delay, and checks shift
  only, not capture.
- The ECO cannot buffer a routed net whose extracted parasitics it has read
  (OpenROAD stops with `EST-0104`), so long nets are buffered at placement
  with a 60% capacitance margin and the ECO only resizes them; its setup
  repair runs only when setup is missed, since on the top's scan lockup
  latches it stopped with `GRT-0703`.
- The top's clock spine still runs from the west edge's port to the die's
  centre; its latency (3.7 ns to the partitions' pins) is set by about
  6 mm of wire, and a 700 um spine pitch saved only 0.22 ns (run top-r6).
  The hold misses it caused in run top-r5 are gone because the combiner's
  stages each sit on one tap.
- The bank and IQ SRAM Liberty files state the read-data load limit as
  6.4e-14 in a picofarad library. The flow reads corrected copies (0.064 pF)
  made under `build/lib`; sign-off holds those pins to the design's 0.3 pF.
- OpenROAD's extractor reorders every wire of a database, after which the
  detailed router no longer takes kept wires as routed, so the ECO extracts
  in sessions of its own (run part-e1).
- The top's DRC leaves the kit's extra rules out, and sign-off checked no
  density at either level.
- Stage stamps hash the flow's settings and the files they name, not the
  Makefile's own recipes.

CI (`.ci/run`, which runs `make ci`) passed from a clean clone with an
empty HOME at 4 threads on commit dc1b482 (24 minutes) and again on commit
d6d9b6f (19 minutes), after which only documents changed.

## Use

Tools that the project needs, all installed on the build machine: the
`signoff` command (the project's sign-off), OpenROAD with
OpenROAD-flow-scripts (`FLOW_HOME`, default `/opt/orfs/flow`), Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout, and Python 3.11 with
PyYAML. The IHP SG13G2 PDK is read from `PDK_ROOT`.

| command | what it does |
|---|---|
| `.ci/run` | the test command: installs what it needs, then `make ci` |
| `make ci` | RTL checks of both levels (lock, design, bench, coverage, mutants), the partition through global placement with its checks, the early sign-off of both levels, the floorplan check and the four-state check |
| `make swb_part-place`, `make swb-place` | one level through detailed placement |
| `make swb_part-views` | the partition's abstract and one Liberty view per corner |
| `make LEVEL-eco` | a level's ECO on its routed database (extraction, repairs, routing of the changed nets) |
| `make LEVEL-handoff` | a level's GDS, LEF, Liberty, netlist, SPEF and SDC under `build/handoff/` |
| `make signoff` | both levels to GDS, the sign-off command at each level, then the project's own checks |
| `make swb-final-timing` | the finished top's worst paths, acquisition broadcast, IQ read path, sample bus and partial sums, on the sign-off run's extraction |
| `make own-checks` | scan shift, four-state, flat timing, utilization, IR and current density |
| `python3 tests/gen_cases.py` | regenerates the model's cases |

`build/` may be a link into a cache; stages rerun only when the content of
their inputs changes.
