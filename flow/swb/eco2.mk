# ECO 2: the top's patched RTL and constraints, on the partition views of release 1.2
ECO2_REPO := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
SWB_PART_VIEWS := $(ECO2_REPO)/build/swb_part_eco1/flow/results/ihp-sg13g2/swb_part/base
SWB_RTL := $(filter-out build/eco2/rtl/swb_part.sv,$(shell python3 -c \
  'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
  $(ECO2_REPO)/designs/swb_eco2.json))
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk
export SDC_FILE = $(REPO)/build/eco2/constraints/swb.sdc
export FLOW_SDC = $(SDC_FILE)
