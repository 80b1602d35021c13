# ECO 2, release 1.2: the demodulator carries DEMOD_SHIFT with each pixel,
# and the SRAMs' read data pins are held to their own 0.064 pF. The patched
# RTL, bench and constraints are copies under build/eco2. The partition's
# routed database is release 1.1's, copied into its own folder; the top's
# new registers and shifter inputs are made on release 1.1's routed top.

ECO2_LEVELS = swb_part_eco2 swb_eco2
ECO2_STAGES_swb_part_eco2 = eco
ECO2_STAGES_swb_eco2 = synth eco final gds views

R_PART_ECO2 = build/swb_part_eco2/flow/results/ihp-sg13g2/swb_part/base
R_TOP_ECO2 = build/swb_eco2/flow/results/ihp-sg13g2/swb/base

eco2_config_swb_part_eco2 = flow/swb_part/eco2.mk
eco2_config_swb_eco2 = flow/swb/eco2.mk
eco2_results_swb_part_eco2 = $(R_PART_ECO2)
eco2_results_swb_eco2 = $(R_TOP_ECO2)

orfs_eco2 = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(eco2_config_$(1)) \
  WORK_HOME=$(CURDIR)/build/$(1)/flow \
  NUM_CORES=$(NUM_CORES)

# patched copies, rewritten only where their content changes
.PHONY: eco2-sources
eco2-sources:
	$(PYTHON) flow/eco2/sources.py

# stage inputs: the stage before, release 1.1's routed level and the scripts
eco2_synth_after =
eco2_eco_after_swb_part_eco2 =
eco2_eco_after_swb_eco2 = synth
eco2_final_after = eco
eco2_gds_after = final
eco2_views_after = gds
eco2_after = $(if $(filter eco,$(2)),$(eco2_eco_after_$(1)),$(eco2_$(2)_after))

eco2_synth_extra = $(filter build/eco2/%,$(shell $(PYTHON) -c \
  'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json 2>/dev/null)) \
  build/eco2/constraints/swb.sdc
eco2_eco_extra_swb_part_eco2 = build/swb_part_eco1/stamps/views.hash
eco2_eco_extra_swb_eco2 = build/swb_eco1/stamps/final.hash flow/eco2/top_eco.tcl flow/common/eco_extract.tcl \
  build/eco2/constraints/swb.sdc build/eco2/constraints/swb_func.sdc
eco2_eco_extra = $(eco2_eco_extra_$(1))
eco2_final_extra =
eco2_gds_extra =
eco2_views_extra = flow/common/views.tcl scripts/lef_outline.py scripts/lef_antenna.py \
  build/eco2/constraints/swb.sdc build/eco2/constraints/swb_views.sdc

eco2_synth_result = 1_2_yosys.v
eco2_eco_result = $(if $(filter swb_eco2,$(1)),5_route.odb,6_final.odb)
eco2_final_result = 6_final.odb
eco2_gds_result = 6_final.gds
eco2_views_result = $(if $(filter swb_eco2,$(1)),swb,swb_part).lef

eco2_stage_kind_synth = synth
eco2_stage_kind_eco = eco
eco2_stage_kind_final = final
eco2_stage_kind_gds = gds
eco2_stage_kind_views = views

define eco2_stage_rules
build/$(1)/stamps/$(2).hash: FORCE $(if $(call eco2_after,$(1),$(2)),build/$(1)/stamps/$(call eco2_after,$(1),$(2)).hash,eco2-sources $(SRAM_VIEWS))
	@mkdir -p build/$(1)/stamps
	@$(PYTHON) flow/common/stage_stamp.py $(eco2_stage_kind_$(2)) $$@ --config $(eco2_config_$(1)) \
	  $(if $(call eco2_after,$(1),$(2)),--after build/$(1)/stamps/$(call eco2_after,$(1),$(2)).hash) \
	  $(if $(strip $(call eco2_$(2)_extra,$(1))),--extra $(call eco2_$(2)_extra,$(1))) \
	  --result $(eco2_results_$(1))/$(call eco2_$(2)_result,$(1))

build/$(1)/stamps/$(2).done: build/$(1)/stamps/$(2).hash $(if $(call eco2_after,$(1),$(2)),build/$(1)/stamps/$(call eco2_after,$(1),$(2)).done)
	$$(call eco2_$(2)_command_$(1))
	touch $$@

.PHONY: $(1)-$(2)
$(1)-$(2): build/$(1)/stamps/$(2).done
endef

$(foreach level,$(ECO2_LEVELS),$(foreach stage,$(ECO2_STAGES_$(level)),$(eval $(call eco2_stage_rules,$(level),$(stage)))))

# Each ECO reads release 1.1's level, so that level is built first; its
# stamp is among the ECO's hashed inputs, so the hash waits for it too.
build/swb_part_eco2/stamps/eco.hash: build/swb_part_eco1/stamps/views.done
build/swb_part_eco2/stamps/eco.done: build/swb_part_eco1/stamps/views.done
build/swb_eco2/stamps/synth.hash: build/swb_part_eco2/stamps/eco.done
build/swb_eco2/stamps/eco.hash: build/swb_eco1/stamps/final.done
build/swb_eco2/stamps/eco.done: build/swb_eco1/stamps/final.done

# partition: release 1.1's routed level, whose read data nets meet the
# SRAM's limit as routed
PART_ECO2_FILES = 1_2_yosys.v 1_2_yosys.sdc 6_final.odb 6_final.sdc 6_final.gds 6_final.v 6_final.spef \
  scan_chains.txt swb_part.lef swb_part_abstract.lef swb_part_slow.lib swb_part_typ.lib swb_part_fast.lib
eco2_eco_command_swb_part_eco2 = mkdir -p $(R_PART_ECO2) && \
  cp $(addprefix $(R_PART_ECO1)/,$(PART_ECO2_FILES)) $(R_PART_ECO2)/

# top
eco2_synth_command_swb_eco2 = $(call orfs_eco2,swb_eco2) do-yosys-canonicalize do-yosys
eco2_top_run = $(call orfs_eco2,swb_eco2) run
eco2_eco_command_swb_eco2 = \
  cp $(R_TOP_ECO1)/6_final.odb $(R_TOP_ECO2)/5_eco2_start.odb && \
  cp $(R_TOP_ECO1)/6_final.sdc $(R_TOP_ECO2)/5_route.sdc && \
  cp $(R_TOP_ECO1)/scan_chains.txt $(R_TOP_ECO2)/scan_chains_release.txt && \
  $(eco2_top_run) RUN_SCRIPT=$(CURDIR)/flow/common/eco_extract.tcl \
    FLOW_SDC=$(CURDIR)/build/eco2/constraints/swb_func.sdc \
    ECO_EXTRACT_INPUT=5_eco2_start.odb ECO_EXTRACT_STEM=5_eco2_input RUN_LOG_NAME_STEM=5_eco2_input && \
  $(eco2_top_run) RUN_SCRIPT=$(CURDIR)/flow/eco2/top_eco.tcl ECO2_START=5_eco2_start.odb \
    FLOW_SDC=$(CURDIR)/build/eco2/constraints/swb_func.sdc ECO2_SPEF_STEM=5_eco2_input \
    ECO2_CHAINS_IN=$(CURDIR)/$(R_TOP_ECO2)/scan_chains_release.txt RUN_LOG_NAME_STEM=5_eco2 && \
  $(eco2_top_run) RUN_SCRIPT=$(CURDIR)/flow/common/eco_extract.tcl \
    FLOW_SDC=$(CURDIR)/build/eco2/constraints/swb_func.sdc \
    ECO_EXTRACT_INPUT=5_route.odb ECO_EXTRACT_STEM=5_eco2_output RUN_LOG_NAME_STEM=5_eco2_output
eco2_final_command_swb_eco2 = $(call orfs_eco2,swb_eco2) do-finish
# The GDS step reads every LEF in the results folder, so the views of an
# earlier run, which define the level's own macro, are removed first.
eco2_gds_command_swb_eco2 = rm -f $(R_TOP_ECO2)/swb.lef $(R_TOP_ECO2)/swb_abstract.lef && \
  $(call orfs_eco2,swb_eco2) do-gds
eco2_views_command_swb_eco2 = mkdir -p $(CURDIR)/$(R_TOP_ECO2) && for corner in fast typ slow; do \
  VIEWS_ODB=$(CURDIR)/$(R_TOP_ECO2)/6_final.odb VIEWS_SPEF=$(CURDIR)/$(R_TOP_ECO2)/6_final.spef \
  VIEWS_SDC=$(CURDIR)/build/eco2/constraints/swb_views.sdc VIEWS_DIR=$(CURDIR)/$(R_TOP_ECO2) \
  VIEWS_OUTLINE=$(CURDIR)/flow/swb/outline.tcl \
  $(call orfs_eco2,swb_eco2) run RUN_SCRIPT=$(CURDIR)/flow/common/views.tcl \
  RUN_LOG_NAME_STEM=views_$$corner CORNERS=$$corner || exit 1; done && \
  mv $(R_TOP_ECO2)/swb.lef $(R_TOP_ECO2)/swb_abstract.lef && \
  openroad -no_init -exit -python scripts/lef_antenna.py $(R_TOP_ECO2)/6_final.odb \
    $(R_TOP_ECO2)/swb_abstract.lef $(R_TOP_ECO2)/swb.lef --macro $(R_PART_ECO2)/swb_part.lef

# hand-off views of release 1.2 in build/handoff; release 1.1's are in
# build/handoff-1.1 and release 1.0's in build/handoff-1.0
HANDOFF_1_2 = build/handoff
HANDOFF_WORK_1_2 = build/handoff_work
handoff_layouts_swb_eco2 = $(SRAM_GDS) $(R_PART_ECO2)/6_final.gds

eco2_handoff_run = $(call orfs_eco2,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/common/handoff_$(2).tcl \
  LOG_DIR=$(CURDIR)/$(HANDOFF_1_2)/logs/$(3) HANDOFF_DIR=$(CURDIR)/$(HANDOFF_1_2)/$(3) \
  HANDOFF_ODB=$(CURDIR)/$(eco2_results_$(1))/6_final.odb

# Each level's views are a file target, so that the top's, the partition's
# sign-off and the checks after it find them made and do not write them again.
define eco2_handoff_rule
.PHONY: $(1)-handoff
$(1)-handoff: $(HANDOFF_1_2)/$(2)/SHA256SUMS

$(HANDOFF_1_2)/$(2)/SHA256SUMS: build/$(1)/stamps/$(3).done $(4)
	rm -rf $(HANDOFF_1_2)/$(2) $(HANDOFF_1_2)/logs/$(2)
	mkdir -p $(HANDOFF_1_2)/$(2)
	cp $(eco2_results_$(1))/6_final.gds $(HANDOFF_1_2)/$(2)/$(2).gds
	$(KLAYOUT_PYTHON) scripts/handoff_gds.py $(HANDOFF_1_2)/$(2)/$(2).gds --top $(2) \
	  $(addprefix --macro ,$(handoff_macros_$(2))) $(addprefix --layout ,$(if $(filter swb,$(2)),$(handoff_layouts_swb_eco2),$(SRAM_GDS)))
	openroad -no_init -exit -python scripts/handoff_lef.py $(eco2_results_$(1))/6_final.odb \
	  $(eco2_results_$(1))/$(2).lef $(HANDOFF_1_2)/$(2)/$(2).lef
	$(call eco2_handoff_run,$(1),extract,$(2)) RUN_LOG_NAME_STEM=extract
	for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  lib=$(2)_$$$${mode}_$$$$corner.lib; test $$$$mode != func || lib=$(2)_$$$$corner.lib; \
	  $(call eco2_handoff_run,$(1),liberty,$(2)) RUN_LOG_NAME_STEM=liberty_$$$${mode}_$$$$corner CORNERS=$$$$corner \
	    HANDOFF_MODE_SDC=$(CURDIR)/build/eco2/constraints/$(2)_$$$$mode.sdc HANDOFF_LIB=$(CURDIR)/$(HANDOFF_1_2)/$(2)/$$$$lib \
	    || exit 1; done; done
	for mode in $(HANDOFF_MODES); do \
	  $(call eco2_handoff_run,$(1),sdc,$(2)) RUN_LOG_NAME_STEM=sdc_$$$$mode CORNERS=slow \
	    HANDOFF_MODE_SDC=$(CURDIR)/build/eco2/constraints/$(2)_$$$$mode.sdc \
	    HANDOFF_SDC=$(CURDIR)/$(HANDOFF_1_2)/$(2)/$(2)_$$$$mode.sdc || exit 1; done
	cd $(HANDOFF_1_2)/$(2) && sha256sum $(2)* > SHA256SUMS.new && mv SHA256SUMS.new SHA256SUMS
endef
$(eval $(call eco2_handoff_rule,swb_part_eco2,swb_part,eco,))
$(eval $(call eco2_handoff_rule,swb_eco2,swb,views,$(HANDOFF_1_2)/swb_part/SHA256SUMS))

.PHONY: handoff
handoff: swb_part_eco2-handoff swb_eco2-handoff

# Sign-off of release 1.2: releases 1.0 and 1.1 rebuilt from their own
# stages, ECO 2 on both levels with their hand-off views, the command at
# each level of the ECO, then the project's own checks on the ECO's
# databases. The release top is built beside the partition's ECOs, and the
# top's ECOs and the stricter antenna reading beside the partition's
# sign-off. The top's sign-off waits for the partition's, whose power it
# reads.
.PHONY: signoff signoff-swb_part_eco2 signoff-swb_eco2 own-checks
signoff: build/swb_part/stamps/views.done
	status=0; \
	$(MAKE) --no-print-directory build/swb/stamps/final.done > build/swb_flow.log 2>&1 & release_top=$$!; \
	$(MAKE) --no-print-directory swb_part_eco2-handoff || status=1; \
	wait $$release_top || { status=1; cat build/swb_flow.log; }; \
	tail -n 20 build/swb_flow.log; \
	{ $(MAKE) --no-print-directory swb_eco2-handoff && \
	  $(MAKE) --no-print-directory check-antenna-strict-eco2; } > build/swb_eco2_flow.log 2>&1 & top=$$!; \
	$(MAKE) --no-print-directory signoff-swb_part_eco2 || status=1; \
	wait $$top || { status=1; cat build/swb_eco2_flow.log; }; \
	tail -n 20 build/swb_eco2_flow.log; \
	$(MAKE) --no-print-directory signoff-swb_eco2 || status=1; \
	$(MAKE) --no-print-directory -k $(filter-out check-antenna-strict-eco2,$(OWN_CHECKS_1_2)) || status=1; \
	exit $$status

# the command reads the patched bench and constraints as well as the patched RTL
signoff-swb_part_eco2: swb_part_eco2-handoff eco2-sources
	signoff run signoff/swb_part_eco2.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/swb_part_eco2

signoff-swb_eco2: swb_eco2-handoff eco2-sources
	signoff run signoff/swb_eco2.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/swb_eco2

OWN_CHECKS_1_2 = check-scan-swb_part_eco2 check-scan-swb_eco2 check-fourstate-eco2 check-flat-timing-eco2 \
  check-utilization-eco2 check-power-margin-eco2 check-views-eco2 check-antenna-strict-eco2 \
  check-clock-spread-eco2 check-macro-pin-load-eco2 check-part-unchanged-eco2
own-checks: $(OWN_CHECKS_1_2)
.PHONY: $(OWN_CHECKS_1_2)

check-scan-swb_part_eco2: build/swb_part_eco2/stamps/eco.done
	$(PYTHON) scripts/scan_shift.py swb_part --netlist $(R_PART_ECO2)/6_final.v \
	  --chains $(R_PART_ECO2)/scan_chains.txt --work build/scan/swb_part_eco2

check-scan-swb_eco2: build/swb_part_eco2/stamps/eco.done build/swb_eco2/stamps/final.done
	$(PYTHON) scripts/scan_shift.py swb --netlist $(R_TOP_ECO2)/6_final.v --chains $(R_TOP_ECO2)/scan_chains.txt \
	  --part-netlist $(R_PART_ECO2)/6_final.v --part-chains $(R_PART_ECO2)/scan_chains.txt --work build/scan/swb_eco2

check-fourstate-eco2: eco2-sources
	$(PYTHON) scripts/fourstate.py --design designs/swb_eco2.json --work build/fourstate_eco2

check-flat-timing-eco2:
	$(PYTHON) scripts/flat_timing.py --out build/flat_timing_eco2 \
	  --top-netlist build/signoff/swb_eco2/layout/final.v --part-netlist build/signoff/swb_part_eco2/layout/final.v \
	  --top-spef 'build/signoff/swb_eco2/parasitics/{corner_name}.spef' \
	  --part-spef 'build/signoff/swb_part_eco2/parasitics/{corner_name}.spef' \
	  --top-slacks 'build/signoff/swb_eco2/timing/{mode}/{corner_name}/sta.tsv'

# the partition's layout is release 1.1's, so its band is ECO 1's
check-utilization-eco2: build/swb_part_eco2/stamps/eco.done
	UTIL_BAND="51.5 53.1" MACRO_PLACE_HALO="40 20" openroad -no_init -exit \
	  -db $(R_PART_ECO2)/6_final.odb scripts/utilization.tcl

check-power-margin-eco2:
	$(PYTHON) scripts/power_margin.py signoff/swb_part_eco2.toml signoff/swb_eco2.toml

check-views-eco2: build/swb_part_eco2/stamps/eco.done build/swb_eco2/stamps/views.done
	$(PYTHON) scripts/check_views.py --handoff $(HANDOFF_1_2) --work $(HANDOFF_WORK_1_2)/check_views \
	  --variant eco2 --antenna

check-antenna-strict-eco2: build/swb_eco2/stamps/gds.done
	$(PYTHON) scripts/antenna_strict.py $(R_TOP_ECO2)/6_final.gds --top swb --work $(ANTENNA_WORK)/swb_eco2

check-clock-spread-eco2:
	$(PYTHON) scripts/clock_spread.py --out build/clock_spread_eco2 \
	  --part-odb build/signoff/swb_part_eco2/layout/final.odb --top-odb build/signoff/swb_eco2/layout/final.odb \
	  --part-netlist build/signoff/swb_part_eco2/layout/final.v --top-netlist build/signoff/swb_eco2/layout/final.v \
	  --part-spef 'build/signoff/swb_part_eco2/parasitics/{corner_name}.spef' \
	  --top-spef 'build/signoff/swb_eco2/parasitics/{corner_name}.spef' \
	  --part-view '$(R_PART_ECO2)/swb_part_{corner}.lib' \
	  --signoff-report 'build/signoff/{level}_eco2/report.json'

# The partition of 1.2 is 1.1's database: its sign-off reads 1.1's files,
# and the hand-off the copies, so the copies are held to them.
check-part-unchanged-eco2: build/swb_part_eco2/stamps/eco.done
	$(PYTHON) scripts/files_equal.py --label swb_part_eco2 $(R_PART_ECO1) $(R_PART_ECO2) $(PART_ECO2_FILES)

# the worst load on the SRAMs' read data pins of each level
check-macro-pin-load-eco2:
	$(PYTHON) scripts/macro_pin_load.py --part-signoff build/signoff/swb_part_eco2 \
	  --top-signoff build/signoff/swb_eco2 --part-views $(R_PART_ECO2) --out build/macro_pin_load_eco2

# the picture of the routed top of 1.2 (runs/swb_eco2_routed.png)
.PHONY: swb_eco2-image
swb_eco2-image: build/swb_eco2/stamps/final.done
	SWB_ODB=$(R_TOP_ECO2)/6_final.odb SWB_IMAGE=runs/swb_eco2_routed.png \
	  openroad -python -exit scripts/swb_layout_image.py
