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

![The routed partition (run part-r9)](runs/swb_part_routed.png)

The design is **not signed off**. The partition is routed, streamed to GDS
and through the whole sign-off run, with its open items listed below. The
top has its scan chains and its clock spine, but four attempts at its
global route stage stopped on congestion (run top-r2), so it has no routed
database, GDS or sign-off run yet.

RTL is frozen at commit 1360493, the last change to `rtl/`. From here on an
RTL change needs a reason from a report, a review or a failing test, named
in its commit.

## Targets and results

Figures name the run that made them; the runs are recorded in `runs/`.
Partition figures are from run part-r9 (flow of commit d01e599, sign-off
command on its routed database), top figures from run top-r2 (flow of
this landing), bench figures from commit c018e41.

| target | requirement | measured | run |
|---|---|---|---|
| core clock, setup at slow corner with OCV | 8.695 ns, 260 ps uncertainty | partition -0.230 ns (19 endpoints in the line preparation); top met after its clock tree except the flow-only `scan_en` paths | part-r9, top-r2 |
| hold, every corner | 50 ps uncertainty | partition -0.138 ns slow, -0.102 ns fast, at the banks' data inputs; top +0.06 ns after its clock tree | part-r9, top-r2 |
| frame completion, 8 lanes | at most 1,600 cycles | 1,248 cycles in the workload run, 1,405 in the 32-line conflict run | bench |
| partition utilization | 52% on the routed database | 51.2% at 1,670 x 1,701 um; the outline for 52% (1,670 x 1,682.1 um) is derived in the plan and gave 51.8% in run part-r10, not yet landed | part-r9 |
| cells, partition | 17,000 planned, ceiling 34,000 (1.5 times in the netlist) | 53,556 logic cells synthesized, 70,587 placed | part-r9 |
| cells, top's own logic | 14,000 planned, ceiling 28,000 | 15,490 synthesized, ABC buffers included | top-p3 |
| clock skew and slew, partition | registers on port paths near the mean, 150 ps clock slew | skew 0.42 ns, port skew 0.17 ns, clock slew 72 ps (clocks check passes) | part-r9 |
| clock balance, top | partitions' registers with the top's | the spine's five groups within 0.05 ns at the slow corner | top-r2 |
| static IR drop | 2% a rail at 1.25 times peak power, levels added | partition 1.43 mV (0.12%) at 1.25 times peak; top not measured | part-r9 |
| current density on straps and vias | under 70% of the limit at 1.25 times peak power | partition: worst strap a Metal1 rail at 23.9%, worst via Via3 at 5.5%; top not measured | part-r9 |
| power | peak, every SRAM accessed each cycle | partition 63.3 mW at peak (37.1 mW of it in the banks) | part-r9 |
| scan | 4 + 1 chains a level, 25 at the top | partition's five chains shift on its final netlist; the top's 25 on its clock-tree netlist | part-r9, top-r2 |
| coverage | 90% of lines and branches | passes at both levels (partition run part-r9) | part-r9 |
| mutants | 26 of 30 and 14 of 20 | passes at both levels | part-r9 |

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
- The partition routed with no router or antenna violation, its GDS clean
  in the kit's DRC deck and matching in LVS (run part-r9).
- Own checks: four-state simulation after reset, scan shift, flat timing,
  utilization, IR at 1.25 times peak with current density
  (`scripts/`), each seen to fail on a bad input.

Open (each with its figure in `signoff/pending`):

- The top's routing, GDS, whole sign-off run, flat timing and IR and
  current density. The top's global route leaves 139 edges over capacity,
  mostly the ring return in the 20 um west margin, and the incremental
  route after antenna repair stops there (GRT-0232). The raised ring pins
  of run part-r10 shorten that run from 850 to about 300 um.
- The partition's last setup and hold misses and its electrical misses
  (two port-driving flops over 300 fF, scan inputs without a port buffer).
  The ECO stage that mends them on the routed database is not written yet.
- The 52% outline and raised ring pins (run part-r10) are to be landed with
  the top rebuilt on them.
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
- The stitching joins a scan port directly when port buffering skipped it,
  and a chain's last flop can drive functional loads through the same
  fanout buffer as its port.
- The bank and IQ SRAM Liberty files state the read-data load limit as
  6.4e-14 in a picofarad library. The flow reads corrected copies (0.064 pF)
  made under `build/lib`; sign-off holds those pins to the design's 0.3 pF.

CI (`.ci/run`, which runs `make ci`) passed from a clean clone with an
empty HOME in 28 minutes at 4 threads, on commit cdf83c2.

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
| `make LEVEL-handoff` | a level's GDS, LEF, Liberty, netlist, SPEF and SDC under `build/handoff/` |
| `make signoff` | both levels to GDS, the sign-off command at each level, then the project's own checks (not yet passing) |
| `make own-checks` | scan shift, four-state, flat timing, utilization, IR and current density |
| `python3 tests/gen_cases.py` | regenerates the model's cases |

`build/` may be a link into a cache; stages rerun only when the content of
their inputs changes.
