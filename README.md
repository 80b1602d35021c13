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

![The routed top with its four partitions, before its ECO (run top-r5)](runs/swb_routed.png)

The design is **not signed off**. The partition has been rebuilt from the
checkout and through the whole sign-off run (run part-e2), which leaves only
one antenna net and the locked cell ceiling open. The top has been through
its logic, layout and timing checks on the design before the combiner's sum
was pipelined (run top-r4), and its decks and gate-level bench in a second
run on the same GDS. With the pipelined sum the top is routed with no router
violation and no antenna net (run top-r5), but its ECO had not finished
routing when these figures were taken, so the top has no GDS of the current
RTL and no sign-off run on it. What each run left open is listed below and
in `signoff/pending`. The partition's figures are recorded in
`runs/signoff.csv`.

RTL was frozen at commit 1360493. One change followed, with its reason from
a report named in its commit: the combiner's sum of its four FIFO heads was
split over two more cycles (commit a9288f8), since the top of run top-r4
missed setup by 0.892 ns on it. An RTL change needs such a reason from here
on.

## Targets and results

Figures name the run that made them; the runs are recorded in `runs/`.
Partition figures are from run part-e2 (flow and RTL of commit 06a2300,
whole sign-off run), top figures from run top-r4 (flow of commit 4ef53e2,
combiner before its pipelining) unless run top-r5 (commit 06a2300) is named,
bench figures from commit 06a2300.

| target | requirement | measured | run |
|---|---|---|---|
| core clock, setup at slow corner with OCV | 8.695 ns, 260 ps uncertainty | partition +0.003 ns in both modes; top -0.892 ns on 5 endpoints (the combiner's unpipelined sum); top with the pipelined sum -0.495 ns on the pair sums before its ECO; flat -0.495 ns | part-e2, top-r4, top-r5 |
| hold, every corner | 50 ps uncertainty | partition +0.027 ns; top +0.052 ns; top with the pipelined sum -0.194 ns before its ECO; flat -0.194 ns | part-e2, top-r4, top-r5 |
| frame completion, 8 lanes | at most 1,600 cycles | 1,249 cycles in the workload run, 1,406 in the 32-line conflict run | bench |
| partition utilization | 52% on the routed database | 52.04% at 1,670 x 1,682.1 um | part-e2 |
| cells, partition | 17,000 planned, ceiling 34,000 (1.5 times in the netlist) | 53,556 logic cells synthesized, 70,514 placed | part-e2 |
| cells, top's own logic | 14,000 planned, ceiling 28,000 | 15,484 synthesized (size check passes) | top-r4 |
| slew, capacitance, fanout | Liberty and SDC limits | partition met; top 65 pins over 300 fF at the slow corner | part-e2, top-r4 |
| clock skew and slew | registers on port paths near the mean, 150 ps clock slew | partition met; top one register clock pin at 155.6 ps (typical corner) | part-e2, top-r4 |
| clock balance, top | partitions' registers with the top's | the spine's five groups within 0.06 ns at the slow corner | top-r5 |
| static IR drop | 2% a rail at 1.25 times peak power, levels added, 0.8% a level at peak | top 1.26% on VDD (15.1 mV) and 1.17% on VSS at peak, at the middle of partition 2, with each partition's 63.2 mW added, over the top's 0.8% share; partition 0.08%; both levels added at 1.25 times peak about 1.7% | top-r5 before its ECO, part-e2 |
| current density on straps and vias | under 70% of the limit at 1.25 times peak power | partition: worst strap a Metal1 rail at 22.1% of the allowed density, worst via Via3 at 5.7%; top: worst strap TopMetal1 at the inside corner's tap at 73.9% of the allowed (51.7% of the limit), worst via TopVia2 at 38.6% | part-e1, top-r5 before its ECO |
| power | peak, every SRAM accessed each cycle | partition 63.2 mW, top's own 42.2 mW | part-e2, top-r4 |
| antennas | none over the rule | partition 1 net (a scan input, ratio 251); top 26 sample-bus nets (ratio up to 288); routed top with the pipelined sum none before its ECO | part-e2, top-r4, top-r5 |
| DRC and LVS | kit decks, no waiver | partition DRC and LVS pass; top DRC (main deck) and LVS pass with the partitions as black boxes | part-e2, top-r5 before its ECO |
| gate-level bench | the bench on the netlists | partition passes; top passes on its netlists before the ECO | part-e2, top-r5 |
| scan | 4 + 1 chains a level, 25 at the top | the partition's 5 chains shift on its final netlist; all 30 on run top-r4's | part-e2, top-r4 |
| coverage | 90% of lines and branches | partition 99.3% of lines, 99.2% of branches; passes at the top | part-e2, CI |
| mutants | 26 of 30 and 14 of 20 | passes at both levels | part-e2, CI |

The current-density figures of the partition are those of run part-e1,
whose database run part-e2 rebuilt with the same figures. The top's
sign-off of run top-r4 ran before the partition's power was recorded, so
its IR check fed the top's own cells only (1.59 mV). The figures of run
top-r5 before its ECO come from the whole sign-off command, run from a copy
of the top's configuration that names that database, and from the
project's own scripts on its outputs.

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
  `flow/common/eco.tcl`), run at both levels.
- The top with the pipelined combiner routed with no router violation and
  no antenna net before its ECO (run top-r5).
- Own checks: four-state simulation after reset, scan shift, flat timing,
  utilization, IR at 1.25 times peak with current density
  (`scripts/`), each seen to fail on a bad input.

Open (each with its figure in `signoff/pending`):

- The top's ECO on run top-r5: its capacitance repair buffered 667 nets,
  and the detailed route of the changed nets had come down only from 4,246
  to under 800 violations after 20 iterations when these figures were
  taken. The top's GDS, views and sign-off of the current RTL wait on it.
- Top setup: -0.495 ns on 31 endpoints of the combiner's pair sums on the
  routed top before its ECO (run top-r5); -0.892 ns on the unpipelined sum
  after the ECO of run top-r4.
- Top capacitance: 65 pins over 300 fF at the slow corner (run top-r4),
  mostly ring-clock tree buffers and the partitions' scan outputs on their
  runs to the west edge.
- Antennas: one scan input of the partition at its new port buffer; 26
  sample-bus nets at the top of run top-r4, split by its ECO's hold buffers.
- Top clock slew: one register clock pin at 155.6 ps at the typical corner
  (run top-r4).
- Flat timing across the hierarchy: setup -0.495 ns and hold -0.194 ns,
  both on the combiner's paths that the top alone shows (runs part-e2,
  top-r5 before its ECO).
- Top IR drop: 15.1 mV (1.26%) on VDD from the corner taps to the middle
  of partition 2 once the partitions' power is fed through the top's grid,
  against the top's 0.8% share (run top-r5 before its ECO). The rail's 2%
  at 1.25 times peak holds with both levels added (about 1.7%); the equal
  split between the levels does not.
- The top's configuration leaves the kit's extra DRC rules out, since two
  of their decks ran over two hours on the top's GDS (run top-r4).
- The partition is about three times its planned cell count (design review,
  A1), so the sign-off `size` check fails against the locked ceiling.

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
  left out, since its incremental route did not finish.
- Stage stamps hash the flow's settings and the files they name, not the
  Makefile's own recipes.

CI (`.ci/run`, which runs `make ci`) passed from a clean clone with an
empty HOME in 17 minutes at 4 threads, on commit 06a2300.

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
| `make own-checks` | scan shift, four-state, flat timing, utilization, IR and current density |
| `python3 tests/gen_cases.py` | regenerates the model's cases |

`build/` may be a link into a cache; stages rerun only when the content of
their inputs changes.
