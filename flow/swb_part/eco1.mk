include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# ECO 1: the patched RTL, synthesized with the release's own settings so
# that every unchanged module maps to the same netlist
export VERILOG_FILES = $(addprefix $(REPO)/,$(shell python3 -c \
  'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
  $(REPO)/designs/swb_part_eco1.json))
