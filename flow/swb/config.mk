REPO := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLOW_COMMON = $(REPO)/flow/common
FLOW_LEVEL = $(REPO)/flow/swb

include $(FLOW_COMMON)/ihp.mk

# design
# The partition enters as its abstract and Liberty views, so its own RTL is left out.
export DESIGN_NAME = swb
export DESIGN_NICKNAME = swb
SWB_RTL ?= $(filter-out rtl/swb_part.sv,$(shell python3 -c \
  'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
  $(REPO)/designs/swb.json))
export VERILOG_FILES = $(addprefix $(REPO)/,$(SWB_RTL))
export SDC_FILE = $(REPO)/constraints/swb.sdc
export FLOW_SDC = $(SDC_FILE)

# partition views
SWB_PART_VIEWS ?= $(REPO)/build/swb_part/flow/results/ihp-sg13g2/swb_part/base
export SLOW_LIB_FILES += $(SWB_PART_VIEWS)/swb_part_slow.lib
export FAST_LIB_FILES += $(SWB_PART_VIEWS)/swb_part_fast.lib
export TYP_LIB_FILES += $(SWB_PART_VIEWS)/swb_part_typ.lib
export ADDITIONAL_LIBS += $(SWB_PART_VIEWS)/swb_part_slow.lib
export ADDITIONAL_LEFS += $(SWB_PART_VIEWS)/swb_part.lef
export ADDITIONAL_GDS += $(wildcard $(SWB_PART_VIEWS)/6_final.gds)

# synthesis
export ABC_CLOCK_PERIOD_IN_PS = 8695

# floorplan
# The die is the bounding box of the L around the partitions' row, the strip
# and the notch (see die_area.py for the margins).
SWB_DIE_AREA_PY = $(FLOW_LEVEL)/die_area.py
SWB_OUTLINE := $(shell python3 $(SWB_DIE_AREA_PY) $(SWB_PART_VIEWS)/swb_part.lef 2>/dev/null)
ifneq ($(words $(SWB_OUTLINE)),8)
$(error no partition abstract at $(SWB_PART_VIEWS)/swb_part.lef)
endif
export DIE_AREA = $(wordlist 1,4,$(SWB_OUTLINE))
export CORE_AREA = $(wordlist 5,8,$(SWB_OUTLINE))
export IO_CONSTRAINTS = $(FLOW_LEVEL)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_COMMON)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_LEVEL)/floorplan.tcl
export MACRO_PLACE_HALO = 4 4
export PDN_TCL = $(FLOW_LEVEL)/pdn.tcl
export POST_PDN_TCL = $(FLOW_LEVEL)/taps.tcl

# placement
# The top's long nets (sample strobe, acquisition broadcast, reset and scan trees) want the
# timing-driven placer, which left -0.22 ns before repair where the plain placer left -2.40.
export PLACE_DENSITY = 0.5
export GPL_TIMING_DRIVEN = 1
export SCAN_PORT_LOCKUP = 1

# Placement underestimated the long scan, ring and sample-bus nets by up to
# 58% (475.6 fF at u_part3/scan_out[1], run top-r5). At a 35% margin, 26 buf_2
# repeaters still drove up to 391 fF once routed (run top-r7), and the ECO's
# capacitance repair of routed wires stopped with EST-0104 (run top-r8).
export CAP_MARGIN = 60
export SLEW_MARGIN = 30

# Repair buffers on the ring return can land over a partition, up to 600 um from a row
# (run top-r2), so the legalizer may move them that far.
export DETAIL_PLACEMENT_ARGS = -max_displacement {1000 1000}

# clock tree
# The top builds its clk spine along the strip and balances it against the
# partitions' views. Its hooks wrap the shared
# ones, which are named again here so that their content counts in the
# stage's inputs.
export PRE_CTS_TCL = $(FLOW_LEVEL)/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_LEVEL)/post_cts.tcl
export CTS_HOOK_FILES = $(FLOW_COMMON)/pre_cts.tcl $(FLOW_COMMON)/post_cts.tcl \
  $(FLOW_LEVEL)/clock_spine.tcl $(FLOW_LEVEL)/clock_balance.tcl
export CLOCK_SPINE_PITCH ?= 425

# routing
# The flow's incremental route after the repairs at global route stopped
# with GRT-0232 after 40 minutes (run top-r2), so the top skips those
# repairs. Timing was met after the clock tree but for the flow-only scan_en
# paths.
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_LEVEL)/pre_global_route.tcl
# The incremental route after the flow's antenna repair at global route ran
# on for over ten minutes without output when the first route had left 155
# edges over capacity at the strip's inside corner (run top-r5). Antennas are
# repaired after detailed routing instead, and by the ECO's diodes.
export SKIP_ANTENNA_REPAIR = 1
export GLOBAL_ROUTE_LAYERS_TCL = $(FLOW_LEVEL)/global_route_layers.tcl

# Timing repair strings chains of small rebuffer cells on the combiner's pixel path (21 of them,
# 2.1 ns, on pixel_data[17]), so they are cut back as in the partition's flow.
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_COMMON)/post_place_repair.tcl

# ECO on the routed top
# A 25% capacitance margin: at 10% the repair only resized, and at 40% it
# buffered 667 nets of run top-r5 into 700 to 900 route violations. Macro
# input drivers become buf_4, since IQ SRAM data inputs kept 0.68 ns of slew
# (run top-r9). Two repeaters that drive about 770 um to the inside corner
# read 0.31 pF once routed, where placement estimated 0.14 pF, so a net over
# the limit in the extraction is split in two (run top-v3).
export ECO_BUFFER_CHAIN_LIMIT = 4
export ECO_DIODE_MIN_LENGTH = 200
export ECO_DIODE_BLOCKS = swb_part
export ECO_CAP_MARGIN = 25
export ECO_MACRO_DRIVER_MIN_LENGTH = 300
export ECO_SPLIT_OVER_CAP = 1
# Loads of a partition output with an input gate under 0.2 um2 (hold cells
# at 0.109) get a buf_4 (0.315) beside the pin, since the partition's Metal2
# line up to its pin reached 42.7 um2 (run top-v4). A buf_2 (0.213) reads at
# most 220 on that line. At 0.3 the buf_2 on partition 3's 48 ring outputs
# took buffers too, which stood 290 um from the pins above the partition,
# and their rerouted nets went round the partition (up to 1.8 pF, run top-v6).
export ECO_BLOCK_LOAD_GATE_AREA = 0.2
# The route of the ECO's changed nets took the combiner's stage B sum from
# -0.042 ns at the ECO's input to -0.209 ns, the net of its last xnor2_1
# grown from 77 to 100 fF (run top-v1). Setup is repaired to 0.3 ns, with
# the nets on the partitions' pins left to the flow, and a cell that drives
# a path short of that at over 0.6 ns of slew gets a buffer beside it.
export ECO_SETUP_MARGIN = 0.3
export ECO_KEEP_BLOCK_NETS = swb_part
export ECO_DRIVER_SLEW = 0.6
