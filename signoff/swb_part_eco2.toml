include = "signoff/swb_part_eco1.limits.toml"
design = "designs/swb_part_eco2.json"

# Release 1.2 keeps the routed partition of release 1.1, whose read data
# nets meet the SRAM's own limit as routed, under its patched constraints.
[files]
synth = "build/swb_part_eco1/flow/results/ihp-sg13g2/swb_part/base/1_2_yosys.v"
odb = "build/swb_part_eco1/flow/results/ihp-sg13g2/swb_part/base/6_final.odb"
gds = "build/swb_part_eco1/flow/results/ihp-sg13g2/swb_part/base/6_final.gds"

# The partition of 1.2 is 1.1's routed database unchanged: the files above
# are 1.1's, the ECO stage copies them for the hand-off, and `make
# check-part-unchanged-eco2` compares the copies with them byte for byte. The command refuses a start equal to the final layout, so the
# frozen table is 1.1's, against release 1.0's partition: ECO 1 and ECO 2
# together keep the release's ports and pins, the outline, the place of
# every release cell and the clock tree. The new flops of the delay guards
# and the status register hang on the release's clock leaves, and two hold
# cells of lane 4 that fed only the weight register's old input lost their
# loads and were removed.
[frozen]
start = "build/swb_part/flow/results/ihp-sg13g2/swb_part/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["g_guard*", "u_hold_status*", "g_lane[4].u_lane/hold15178", "g_lane[4].u_lane/hold15189"]
reason = "ECO 1's new flops of the delay guards and the status register join the release's clock leaves; the two lane 4 hold cells drove only the old weight input of weight_held, which the guard now drives; ECO 2 changes nothing in the partition"

# The goals are ECO 1's, since ECO 2 adds, moves, sizes and removes no cell
# of the partition: 543 cells added, 14 sized, 2 removed and 1,512 nets
# routed again in run part-eco1-t7.
[[goal]]
figure = "cells_added"
max = 600

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 30

[[goal]]
figure = "cells_removed"
max = 2

[[goal]]
figure = "nets_rerouted"
max = 1600

# The kit's Liberty states the A_DOUT limit as 6.4e-14 in a picofarad
# library, and its tables for that pin end at 0.064 pF, so sign-off reads
# the copies that the flow makes, which give it as 0.064.
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lib = { slow = "build/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "build/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "build/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[mode]]
name = "func"
sdc = ["build/eco2/constraints/swb_part_func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco2/constraints/swb_part_shift.sdc"]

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
