# kit and memory views
export PLATFORM = ihp-sg13g2

IHP_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM = RM_IHPSG13_1P_512x64_c2_bm_bist

# The bank's Liberty states the output pins' max_capacitance in farads
# (6.4e-14) in a library whose unit is the picofarad, which stops the
# resizer (RSZ-0169). The flow reads copies with 0.064 pF, made by the
# Makefile under build/lib.
SRAM_LIB_DIR = $(REPO)/build/lib

export ADDITIONAL_LEFS = $(IHP_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS = $(IHP_DIR)/gds/$(SRAM).gds
export ADDITIONAL_LIBS = $(SRAM_LIB_DIR)/$(SRAM)_slow_1p08V_125C.lib

export CORNERS = slow fast
export SLOW_LIB_FILES = $(IHP_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(SRAM_LIB_DIR)/$(SRAM)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(IHP_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(SRAM_LIB_DIR)/$(SRAM)_fast_1p32V_m55C.lib
export TYP_LIB_FILES = $(IHP_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                       $(SRAM_LIB_DIR)/$(SRAM)_typ_1p20V_25C.lib

# synthesis maps against the setup corner
export LIB_FILES = $(SLOW_LIB_FILES)

# synthesis
# The flow's area script gave faster logic than its default script on
# this kit. The buffers that it leaves are removed at the
# floorplan, so cell counts are taken without them.
export SYNTH_HDL_FRONTEND = slang
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1

# floorplan
export MAKE_TRACKS = $(FLOW_COMMON)/make_tracks.tcl
export FASTROUTE_TCL = $(FLOW_COMMON)/fastroute.tcl
export TAPCELL_TCL = $(FLOW_COMMON)/tapcell.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# placement
# Timing-driven global placement is left off, as it is unreliable on this
# kit's scan netlists, and timing is repaired after detailed placement.
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
# Scan chains are stitched by location once the cells have their places,
# before timing repair, so that the shift paths get hold repair.
export POST_GLOBAL_PLACE_TCL = $(FLOW_COMMON)/scan_stitch.tcl

# clock tree
# Liberty limits every net, clock nets included, to a fanout of 8.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_COMMON)/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_COMMON)/post_cts.tcl
# A hold margin of 0.03 ns left nothing at sign-off on this kit, and flat
# timing reads hold inside a block a few picoseconds worse than the block
# alone, so the flow repairs hold to 0.06 ns.
export HOLD_SLACK_MARGIN = 0.06
export SETUP_SLACK_MARGIN = 0.0

# routing and finish
# database edits that the top's pre-route hook and the ECO share
export NETLIST_EDIT_TCL = $(FLOW_COMMON)/netlist_edit.tcl
export SKIP_REPORT_METRICS = 1
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
