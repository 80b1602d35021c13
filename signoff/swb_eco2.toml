include = "signoff/swb_eco1.limits.toml"
design = "designs/swb_eco2.json"
patience = 4

# the partition of release 1.2, whose layout is release 1.1's
[vars]
part_views = "build/swb_part_eco1/flow/results/ihp-sg13g2/swb_part/base"

# ECO 2 on the routed top of release 1.1; the synthesized netlist is that
# of the patched RTL, with the release's settings
[files]
synth = "build/swb_eco2/flow/results/ihp-sg13g2/swb/base/1_2_yosys.v"
odb = "build/swb_eco2/flow/results/ihp-sg13g2/swb/base/6_final.odb"
gds = "build/swb_eco2/flow/results/ihp-sg13g2/swb/base/6_final.gds"

# The demodulator's eight new shift registers join the release's clock
# leaves of its mixer and rounding stages. Everything else of the clock
# tree, every release cell's place, the ports, pins and outline are the
# release's.
[frozen]
start = "build/swb_eco1/flow/results/ihp-sg13g2/swb/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_demod.mix_shift*", "u_demod.round_shift*"]
reason = "the demodulator's new shift registers of the mixer and rounding stages hang on the release's clock leaves of those stages"

# The ECO adds 42 cells in runs eco2-t1 and eco2-t2: the eight shift
# registers, their eight ties and 26 copies of shifter cells that other
# logic shares. Its antenna repair and hold repair may add a few more.
[[goal]]
figure = "cells_added"
max = 60

# Every release cell is locked while the new cells are placed.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

# The ECO routes 76 nets again; the detailed router also moves the wires
# of neighbours while it clears its violations, which no run of 1.2 has
# counted yet.
[[goal]]
figure = "nets_rerouted"
max = 400

# The kit's extra rules take over two hours a deck on one core on the top's
# GDS. A record run of 1.1 runs them; a release run of this size leaves them
# out, as the command does for every design of over 10,000 cells.
[decks]
extra_rules = true

# The kit's Liberty states the A_DOUT limit as 6.4e-14 in a picofarad
# library, and its tables for that pin end at 0.064 pF, so sign-off reads
# the copies that the flow makes, which give it as 0.064.
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lib = { slow = "build/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "build/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "build/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "swb_part"
lef = "$part_views/swb_part.lef"
gds = "$part_views/6_final.gds"
lib = { slow = "$part_views/swb_part_slow.lib", typical = "$part_views/swb_part_typ.lib", fast = "$part_views/swb_part_fast.lib" }
report = "build/signoff/swb_part_eco2/report.json"

[[mode]]
name = "func"
sdc = ["build/eco2/constraints/swb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco2/constraints/swb_shift.sdc"]

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each scan output leaves through a lockup latch, open while its clock is low, added by the flow's stitching where the chain leaves the level's clock tree"

# register ring node
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request", "u_ring_node.acknowledge"]
reason = "four-phase handshake of the ring node; each side holds its level until it sees the other's answer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.reg_address", "u_ring_node.reg_write", "u_ring_node.reg_write_data"]
reason = "held by the ring side from the request until the acknowledge is seen; the core side takes them only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.read_data"]
reason = "held by the core side until the request falls; the ring side takes it only on the synchronized acknowledge"

# resets, in the functional mode, since test_mode bypasses the synchronizers
[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.stage1", "u_ring_reset.stage2"]
modes = ["func"]
reason = "ring reset, asserted asynchronously and released through the top's two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage1", "u_core_reset.stage2"]
modes = ["func"]
reason = "core reset, asserted asynchronously and released through the top's two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.stage2"]
modes = ["func"]
reason = "the synchronized core reset reaches the ring domain only through the ring node's core-ready synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
to = ["u_part*.rst_n", "u_part*.ring_rst_n"]
modes = ["func"]
reason = "each partition releases both resets through two-stage synchronizers of its own, whose crossings pass at the partition's level"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"

# Each scan port has a tenth of its chain's clock period in every mode, because the chains of
# partition 3 cross the die from the west edge and the partition holds half the period.
[[timing.port]]
name = "scan_in*"
input_pct = [0.0, 10.0]

[[timing.port]]
name = "scan_out*"
output_pct = [0.0, 10.0]

# In shift mode the functional ports keep their delays in nanoseconds against the 40 ns clock,
# and the ring ports keep half the ring period.
[[timing.port]]
name = "smp_*"
modes = ["shift"]
input_ns = [0.0, 3.1]

[[timing.port]]
name = "tx_*"
modes = ["shift"]
output_ns = [0.0, 4.3]

[[timing.port]]
name = "rd_*"
modes = ["shift"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]

[[timing.port]]
name = "ring_in*"
modes = ["shift"]
input_pct = [0.0, 50.0]

[[timing.port]]
name = "ring_out*"
modes = ["shift"]
output_pct = [0.0, 50.0]

# Peak power has every SRAM accessed once a cycle. In the workload run the
# IQ SRAM that is read out idles at about 0.1 mW, against 9.26 mW for a
# write every cycle at 115 MHz, so each IQ SRAM is charged the difference.
# The partitions count at their own run's power.
[power]
macro_mw.RM_IHPSG13_1P_512x64_c2_bm_bist = 9.17
# The six taps of each rail stand at the centres of the tap blocks that
# flow/swb/taps.tcl draws at the L's corners, as it prints them for the
# 1,670 x 1,682.1 um partition. They move with the partition's height.
sources.VDD = [["TopMetal2", 14.0, 226.1], ["TopMetal2", 6826.0, 226.1], ["TopMetal2", 6826.0, 1726.1], ["TopMetal2", 1712.0, 1726.1], ["TopMetal2", 1714.0, 2326.1], ["TopMetal2", 14.0, 2326.1]]
sources.VSS = [["TopMetal2", 14.0, 76.1], ["TopMetal2", 6826.0, 76.1], ["TopMetal2", 6826.0, 1576.1], ["TopMetal2", 1712.0, 1576.1], ["TopMetal2", 1714.0, 2176.1], ["TopMetal2", 14.0, 2176.1]]

# the four-state check must see an unknown control output when a reset is lost
[[fault]]
patch = "tests/faults/fourstate_tx_push_reset.patch"
command = "python3 scripts/fourstate.py"
says = "FOURSTATE FAIL"
