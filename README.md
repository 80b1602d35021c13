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

![The routed top with its four partitions (run top-r5)](runs/swb_routed.png)

The design is **not signed off**. Both levels are routed, streamed to GDS
with their hand-off views and through the whole sign-off run, which the
README's figures come from. The partition (run part-e2) leaves only one
antenna net and the locked cell ceiling open. The top (run top-r5) passes
DRC, LVS, antennas, clocks and its gate-level bench, and misses setup and
hold on the combiner's paths, capacitance and slew on long nets, and the
top's share of the IR drop. The top's ECO made its database worse and is
left out for now (see Open). What each run left open is listed below and in
`signoff/pending`, and both runs' figures are in `runs/signoff.csv`.

RTL was frozen at commit 1360493. One change followed, with its reason from
a report named in its commit: the combiner's sum of its four FIFO heads was
split over two more cycles (commit a9288f8), since the top of run top-r4
missed setup by 0.892 ns on it. An RTL change needs such a reason from here
on.

## Targets and results

Figures name the run that made them; the runs are recorded in `runs/`.
Partition figures are from run part-e2 (flow and RTL of commit 06a2300,
whole sign-off run), top figures from run top-r5 (RTL of commit 06a2300,
flow of commit a9c1b1b, whole sign-off run), with run top-r4 (commit
4ef53e2, the combiner before its pipelining) named where it still adds a
figure. Bench figures are from commit 06a2300.

| target | requirement | measured | run |
|---|---|---|---|
| core clock, setup at slow corner with OCV | 8.695 ns, 260 ps uncertainty | partition +0.003 ns in both modes; top -0.495 ns on 5 endpoints of the combiner's pair sums (-0.892 ns before the sum was pipelined, run top-r4); flat -0.495 ns | part-e2, top-r5 |
| hold, every corner | 50 ps uncertainty | partition +0.027 ns; top -0.194 ns slow, -0.084 ns fast on the combiner's FIFO and pop registers; flat the same | part-e2, top-r5 |
| frame completion, 8 lanes | at most 1,600 cycles | 1,249 cycles in the workload run, 1,406 in the 32-line conflict run | part-e2, top-r5 |
| partition utilization | 52% on the routed database | 52.04% at 1,670 x 1,682.1 um | part-e2 |
| cells, partition | 17,000 planned, ceiling 34,000 (1.5 times in the netlist) | 53,556 logic cells synthesized, 70,514 placed | part-e2 |
| cells, top's own logic | 14,000 planned, ceiling 28,000 | 14,244 logic cells synthesized, 24,349 placed (size check passes) | top-r5 |
| slew, capacitance, fanout | Liberty and SDC limits | partition met; top 128 pins over 300 fF at the slow corner (475.6 fF worst), 10 IQ SRAM data inputs over the slew limit | part-e2, top-r5 |
| clock skew and slew | registers on port paths near the mean, 150 ps clock slew | met at both levels (top 122 ps worst clock slew) | part-e2, top-r5 |
| clock balance, top | partitions' registers with the top's | the spine's five groups within 0.06 ns at the slow corner | top-r5 |
| static IR drop | 2% a rail at 1.25 times peak power, levels added, 0.8% a level at peak | both levels added at 1.25 times peak 1.68% on VDD (20.1 mV) and 1.56% on VSS; the top alone 1.26% at peak, at the middle of partition 2, over its 0.8% share; partition 0.08% | part-e2, top-r5 |
| current density on straps and vias | under 70% of the limit at 1.25 times peak power | partition: worst strap a Metal1 rail at 22.1% of the allowed density, worst via Via3 at 5.7%; top: worst strap TopMetal1 at the inside corner's tap at 73.9% of the allowed (51.7% of the limit), worst via TopVia2 at 38.6% | part-e2, top-r5 |
| power | peak, every SRAM accessed each cycle | partition 63.2 mW; top 296.0 mW in all, 272.3 mW of it in the four partitions and two IQ SRAMs | part-e2, top-r5 |
| antennas | none over the rule | partition 1 net (a scan input, ratio 251); top none | part-e2, top-r5 |
| DRC and LVS | kit decks, no waiver | both levels pass; the top with the partitions and SRAMs as black boxes and without the kit's extra rules | part-e2, top-r5 |
| gate-level bench | the bench on the netlists | passes at both levels | part-e2, top-r5 |
| scan | 4 + 1 chains a level, 25 at the top | all chains shift on the final netlists (5 and 25) | part-e2, top-r5 |
| coverage | 90% of lines and branches | partition 99.3% and 99.2%, top 99.2% and 99.0% | part-e2, top-r5 |
| mutants | 26 of 30 and 14 of 20 | partition 90% and 80% of control mutants, top 93% and 100% | part-e2, top-r5 |
| routed paths of the design review | R4 and R5 | acquisition broadcast +4.00 ns to partition 3, IQ read +1.43 ns | top-r5 |

Both levels' own checks (scan shift, flat timing, utilization, power
margin) ran on the outputs of these sign-off runs. The four-state check
runs in CI.

## What is closed and what is open

Closed:

- The specification (Interface, in `doc/`), the implementation plan, the
  design review table and the verification plan, all in `doc/`.
- Python reference model (`model/`) and its generated cases.
- RTL of both levels (`rtl/`), with 8 lanes, frozen as stated above.
- Self-checking testbench (`tb/swb_tb.sv`), eleven runs, all passing.
- Constraints of both levels in modes `func` and `shift` (`constraints/`).
- Make-driven flow from RTL to GDS and hand-off views (`make
  LEVEL-handoff`: GDS, LEF, Liberty one corner a session, netlist, SPEF,
  SDC of each mode), with content-hashed stages (`Makefile`, `flow/`).
- Scan: flops swapped at the floorplan and stitched by placement
  (`flow/common/scan_stitch.tcl`), lockup latches at the top's ports, and
  the shift simulation through every chain (`scripts/scan_shift.py`).
- Clock trees: banks and IQ SRAMs hung on the register tree, the top's
  spine balanced against the partitions' views (`flow/swb/clock_spine.tcl`,
  `clock_balance.tcl`).
- The partition at the 52% outline with its ECO, rebuilt from the checkout
  (run part-e2): setup, hold, slew, capacitance, DRC, LVS and the
  gate-level bench met at every corner in both modes.
- The ECO stage on the routed database (`make LEVEL-eco`,
  `flow/common/eco.tcl`), which closes the partition.
- The top with the pipelined combiner routed with no router violation and
  no antenna net, through DRC, LVS and its gate-level bench (run top-r5).
- Own checks: four-state simulation after reset, scan shift, flat timing,
  utilization, IR at 1.25 times peak with current density
  (`scripts/`), each seen to fail on a bad input.

Open (each with its figure in `signoff/pending`):

- Top setup and hold on the combiner: -0.495 ns on its pair sums, and
  -0.194 ns hold on its FIFO and pop registers, which the top's ECO was to
  repair (run top-r5).
- The top's ECO is left out (`ECO_LEVELS` in the `Makefile`). It rerouted
  its changed nets through the strip's inside corner, where global route is
  155 edges over capacity, and one sample-bus net took 2.36 pF (-12.69 ns of
  setup). With a 40% capacitance margin its route did not converge at all.
  The inside corner must be cleared before the ECO can run again.
- Top capacitance and slew: 128 pins over 300 fF at the slow corner,
  mostly ring-clock tree buffers and the partitions' scan outputs on their
  runs to the west edge, and 10 IQ SRAM data inputs over the slew limit;
  the top's five scan outputs leave their lockup latches without a port
  buffer. These are the ECO's work too.
- Top IR drop: 15.1 mV (1.26%) on VDD from the corner taps to the middle of
  partition 2 once the partitions' power is fed through the top's grid,
  against the top's 0.8% share. The rail's 2% at 1.25 times peak holds
  with both levels added (1.68%); the equal split between the levels does
  not. Wider TopMetal2 over the long arm would close it.
- Flat timing shows the top's own combiner misses and nothing more.
- One antenna net of the partition, a scan input at its new port buffer.
- The partition is about three times its planned cell count (design review,
  A1), so the sign-off `size` check fails against the locked ceiling.
- The top's configuration leaves the kit's extra DRC rules out, since two
  of their decks ran over two hours on the top's GDS (run top-r4).

Known weaknesses:

- A channel delay that decreases within a line (only a wrap of R or T, far
  outside the geometry limits) stalls the partition until a core reset
  (Interface, Geometry limits). The `limits` run keeps clear of it.
- Mutants that survive at the partition, such as a never-reset
  `frame_lines` (read only after it is loaded), a stuck `reg_strobe` in
  the ring node, an inverted `flush` in the fetch unit and a bank enable
  stuck at 1 (the sign-off report lists them all).
- The scan shift simulation is two-state, at zero delay, and checks shift
  only, not capture.
- The stitching leaves scan ports that port buffering skipped without a
  buffer; the ECO stage adds them.
- The bank and IQ SRAM Liberty files state the read-data load limit as
  6.4e-14 in a picofarad library. The flow reads corrected copies (0.064 pF)
  made under `build/lib`; sign-off holds those pins to the design's 0.3 pF.
- OpenROAD's extractor reorders every wire of a database, after which the
  detailed router no longer takes kept wires as routed, so the ECO extracts
  in sessions of its own (run part-e1).
- The top's global route leaves 155 edges over capacity at the strip's
  inside corner, where the combiner now lies (run top-r5). The detailed
  route resolves them, but the flow's antenna repair at global route is
  left out, since its incremental route did not finish, and the settings
  of the top's ECO in `flow/swb/config.mk` are not used while the ECO is
  left out.
- Stage stamps hash the flow's settings and the files they name, not the
  Makefile's own recipes.

CI (`.ci/run`, which runs `make ci`) passed from a clean clone with an
empty HOME in 19 minutes at 4 threads, on commit 7f60ab5.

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
| `make signoff` | both levels to GDS, the sign-off command at each level, then the project's own checks (not yet passing) |
| `make swb-final-timing` | the finished top's worst paths, acquisition broadcast, IQ read path, sample bus and partial sums, on the sign-off run's extraction |
| `make own-checks` | scan shift, four-state, flat timing, utilization, IR and current density |
| `python3 tests/gen_cases.py` | regenerates the model's cases |

`build/` may be a link into a cache; stages rerun only when the content of
their inputs changes.
