REPO := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLOW_COMMON = $(REPO)/flow/common
FLOW_LEVEL = $(REPO)/flow/swb_part

include $(FLOW_COMMON)/ihp.mk

# design
export DESIGN_NAME = swb_part
export DESIGN_NICKNAME = swb_part
export VERILOG_FILES = $(addprefix $(REPO)/,$(shell python3 -c \
  'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
  $(REPO)/designs/swb_part.json))
export SDC_FILE = $(REPO)/constraints/swb_part.sdc
export FLOW_SDC = $(SDC_FILE)

# synthesis
# Every module is mapped on its own, and the netlist is flattened only when
# the floorplan reads it. Flat synthesis merged registers across the delay
# generators and left paths of up to 85 cells, 2.7 ns short after repair.
# The speed script replaces the area script of the kit settings here, since
# with it every unit had slack before placement.
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 8695

# floorplan
# The height gives 52% utilization on the routed database, as derived in
# the plan (Partition outline). The core is inset by ten sites and one row,
# which leaves room for the pins.
export DIE_AREA = 0 0 1670 1682.1
export CORE_AREA = 4.8 3.78 1665.12 1678.32
# The 40 um side halo of each bank takes the rows out of the 80 um gaps
# between the banks, so the grid adds no straps there and the ports in the
# north gap come down on free Metal2 and Metal4.
export MACRO_PLACE_HALO = 40 20
export POST_FLOORPLAN_TCL = $(FLOW_LEVEL)/floorplan.tcl
export PDN_TCL = $(FLOW_LEVEL)/pdn.tcl

# placement
export PLACE_DENSITY = 0.62
export TNS_END_PERCENT = 100
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_COMMON)/post_place_repair.tcl

# routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_LEVEL)/pre_global_route.tcl

# ECO on the routed partition (see flow/common/eco.tcl). Its setup repair
# reached +0.101 ns on placement estimates of the changed nets, and the
# extracted layout then read -0.059 ns on the fetch loop (run part-e3,
# +0.003 ns in run part-e2), so it repairs to 0.25 ns. Repairing that far, it
# strung nine buf_1 in a row on a delay generator's path, which read -0.26 ns
# once routed (run part-e4), so runs of more than four new buffers are taken
# out again.
export ECO_SETUP_MARGIN = 0.25
export ECO_BUFFER_CHAIN_LIMIT = 4
# The ECO's route lengthened the net from u_capture's nor3_1 to a clock-gate
# enable 640 um away from 112 to 130 fF, which took its slew from 2.22 ns to
# 2.55 ns against 2.507 ns (run part-v1), so slew is repaired with a 20%
# margin.
export ECO_SLEW_MARGIN = 20
