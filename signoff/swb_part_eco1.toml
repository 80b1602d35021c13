include = "signoff/swb_part_eco1.limits.toml"
design = "designs/swb_part_eco1.json"

# ECO 1 on the routed partition of release 1.0; the synthesized netlist is
# that of the patched RTL, with the release's settings
[files]
synth = "build/swb_part_eco1/flow/results/ihp-sg13g2/swb_part/base/1_2_yosys.v"
odb = "build/swb_part_eco1/flow/results/ihp-sg13g2/swb_part/base/6_final.odb"
gds = "build/swb_part_eco1/flow/results/ihp-sg13g2/swb_part/base/6_final.gds"

# Everything the change leaves alone is the release's: ports and pins, the
# outline, the place of every release cell and the clock tree. The new
# flops of the guards and the status register hang on the release's clock
# leaves (nets that drive registers and no clock gate), and two hold cells of lane 4 that fed only the weight register's
# old input lost their loads and are removed.
[frozen]
start = "build/swb_part/flow/results/ihp-sg13g2/swb_part/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["g_guard*", "u_hold_status*", "g_lane[4].u_lane/hold15178", "g_lane[4].u_lane/hold15189"]
reason = "new flops of the delay guards and the status register join the release's clock leaves; the two lane 4 hold cells drove only the old weight input of weight_held, which the guard now drives"

# The patch holds 471 cells (flow/eco1/netlist_patch.py on the two
# netlists); the buffers at the trees' roots, the repairs of the new nets,
# the hold cells of the new paths and the antenna repair's diodes brought
# them to 543 in run part-eco1-t7 (548 in run part-eco1-t5).
[[goal]]
figure = "cells_added"
max = 600

# Every release cell is locked while the new cells are placed.
[[goal]]
figure = "cells_moved"
max = 0

# The sizing step after the route sizes cells in place on paths under
# 50 ps of setup, 14 of them in delay generator 7 and the line preparation
# in run part-eco1-t7; a path that the ECO's wires slow elsewhere would add
# a few more.
[[goal]]
figure = "cells_resized"
max = 30

# The two unloaded hold cells of lane 4.
[[goal]]
figure = "cells_removed"
max = 2

# The ECO routes 809 nets again (its new cells' nets, the reconnected
# release pins and the release nets that lost a pin), and the sizing step
# 38 more; the detailed router moves the wires of neighbours while it
# clears its violations, which came to 1,512 nets in all in run
# part-eco1-t7.
[[goal]]
figure = "nets_rerouted"
max = 1600

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/swb_part_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/swb_part_shift.sdc"]

# budgets of the partition's ports, derived in the plan from the top's
[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "acq_*"
modes = ["func"]
input_ns = [0.0, 6.0]

[[timing.port]]
name = "ps_credit"
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "ps_*"
modes = ["func"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "ring_in*"
modes = ["func"]
input_ns = [0.0, 25.0]

[[timing.port]]
name = "ring_out*"
modes = ["func"]
output_ns = [0.0, 25.0]

# In shift mode the functional ports keep the budgets of the func mode in
# nanoseconds, against the 40 ns shift clock, as the constraints state them
# once for both modes.
[[timing.port]]
name = "smp_*"
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "acq_*"
modes = ["shift"]
input_ns = [0.0, 6.0]

[[timing.port]]
name = "ps_credit"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "ps_*"
modes = ["shift"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "ring_in*"
modes = ["shift"]
input_ns = [0.0, 25.0]

[[timing.port]]
name = "ring_out*"
modes = ["shift"]
output_ns = [0.0, 25.0]

# Each scan port has half of its chain's clock period in every mode, since
# the top's routes to partition 3 cross the die.
[[timing.port]]
name = "scan_in*"
input_pct = [0.0, 50.0]

[[timing.port]]
name = "scan_out*"
output_pct = [0.0, 50.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 20.0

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
to = ["u_ring_rst_sync.stage1", "u_ring_rst_sync.stage2"]
modes = ["func"]
reason = "ring reset, asserted asynchronously and released through its two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_rst_sync.stage1", "u_core_rst_sync.stage2"]
modes = ["func"]
reason = "core reset, asserted asynchronously and released through its two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_rst_sync.stage2"]
modes = ["func"]
reason = "the synchronized core reset reaches the ring domain only through the ring node's core-ready synchronizer"

# Peak power has every SRAM accessed once a cycle. The workload run gives
# each bank about 0.90 mW, a write every cycle at 115 MHz takes 9.25 mW in
# the typical view, so each bank is charged the difference.
[power]
macro_mw.RM_IHPSG13_1P_512x64_c2_bm_bist = 8.36

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"

[[timing.macro_pin]]
name = ["u_bank*/u_macro/A_DOUT*"]
reason = "the kit's Liberty states the read data limit as 6.4e-14 in a picofarad library, which no cell can meet; the flow repairs against 0.064 pF in corrected copies, and sign-off holds these pins to the constraints' design limit"
