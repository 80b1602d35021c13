# ECO 1: the top on the partition views of the ECO
SWB_PART_VIEWS := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)/build/swb_part_eco1/flow/results/ihp-sg13g2/swb_part/base
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk
