# ECO 1, release 1.1: muting of a channel whose delay falls behind a
# released word, made on the routed databases of release 1.0. The patched
# RTL and bench are copies under build/eco1. The partition's new cells are
# copied into its routed database and routed alone; the top takes the new
# partition views and loses the two clock spine buffers without a load.

ECO1_LEVELS = swb_part_eco1 swb_eco1
ECO1_STAGES = synth eco final gds views

R_PART = $(call results,swb_part)
R_TOP = $(call results,swb)
R_PART_ECO1 = build/swb_part_eco1/flow/results/ihp-sg13g2/swb_part/base
R_TOP_ECO1 = build/swb_eco1/flow/results/ihp-sg13g2/swb/base

eco1_config_swb_part_eco1 = flow/swb_part/eco1.mk
eco1_config_swb_eco1 = flow/swb/eco1.mk
eco1_base_swb_part_eco1 = swb_part
eco1_base_swb_eco1 = swb
eco1_results_swb_part_eco1 = $(R_PART_ECO1)
eco1_results_swb_eco1 = $(R_TOP_ECO1)

orfs_eco1 = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(eco1_config_$(1)) \
  WORK_HOME=$(CURDIR)/build/$(1)/flow \
  NUM_CORES=$(NUM_CORES)

KIT_LEFS = --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef

# patched copies, rewritten only where their content changes
.PHONY: eco1-sources eco1-rtl
eco1-sources:
	$(PYTHON) flow/eco1/sources.py

eco1-rtl:
	$(PYTHON) flow/eco1/sources.py --only rtl

# stage inputs: the stage before, the release's routed level and the scripts
eco1_synth_after =
eco1_eco_after = synth
eco1_final_after = eco
eco1_gds_after = final
eco1_views_after = gds

eco1_synth_extra = $(filter build/eco1/%,$(shell $(PYTHON) -c \
  'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json 2>/dev/null))
eco1_eco_extra = build/$(eco1_base_$(1))/stamps/final.hash flow/eco1/netlist_patch.py \
  flow/eco1/part_eco.tcl flow/eco1/part_timing.tcl flow/eco1/top_eco.tcl flow/eco1/remove_unloaded.tcl flow/common/eco_extract.tcl
eco1_final_extra =
eco1_gds_extra =
eco1_views_extra = $(call views_extra,$(eco1_base_$(1))) scripts/lef_antenna.py

eco1_synth_result = 1_2_yosys.v
eco1_eco_result = 5_route.odb
eco1_final_result = 6_final.odb
eco1_gds_result = 6_final.gds
eco1_views_result = $(eco1_base_$(1)).lef

eco1_stage_kind_synth = synth
eco1_stage_kind_eco = eco
eco1_stage_kind_final = final
eco1_stage_kind_gds = gds
eco1_stage_kind_views = views

define eco1_stage_rules
build/$(1)/stamps/$(2).hash: FORCE $(if $(eco1_$(2)_after),build/$(1)/stamps/$(eco1_$(2)_after).hash,eco1-rtl $(SRAM_VIEWS))
	@mkdir -p build/$(1)/stamps
	@$(PYTHON) flow/common/stage_stamp.py $(eco1_stage_kind_$(2)) $$@ --config $(eco1_config_$(1)) \
	  $(if $(eco1_$(2)_after),--after build/$(1)/stamps/$(eco1_$(2)_after).hash) \
	  $(if $(strip $(call eco1_$(2)_extra,$(1))),--extra $(call eco1_$(2)_extra,$(1))) \
	  --result $(eco1_results_$(1))/$(call eco1_$(2)_result,$(1))

build/$(1)/stamps/$(2).done: build/$(1)/stamps/$(2).hash $(if $(eco1_$(2)_after),build/$(1)/stamps/$(eco1_$(2)_after).done)
	$$(call eco1_$(2)_command_$(1))
	touch $$@

.PHONY: $(1)-$(2)
$(1)-$(2): build/$(1)/stamps/$(2).done
endef

$(foreach level,$(ECO1_LEVELS),$(foreach stage,$(ECO1_STAGES),$(eval $(call eco1_stage_rules,$(level),$(stage)))))

# The ECO reads the release's final level, so that level is built first;
# its stamp is among the ECO's hashed inputs, so the hash waits for it too.
build/swb_part_eco1/stamps/eco.hash: build/swb_part/stamps/final.done
build/swb_part_eco1/stamps/eco.done: build/swb_part/stamps/final.done
build/swb_eco1/stamps/eco.hash: build/swb/stamps/final.done build/swb_part_eco1/stamps/views.done
build/swb_eco1/stamps/eco.done: build/swb/stamps/final.done build/swb_part_eco1/stamps/views.done
build/swb_eco1/stamps/synth.hash: build/swb_part_eco1/stamps/views.done build/swb/stamps/final.done

# partition
eco1_synth_command_swb_part_eco1 = $(call orfs_eco1,swb_part_eco1) do-yosys-canonicalize do-yosys

eco1_part_run = $(call orfs_eco1,swb_part_eco1) run
eco1_eco_command_swb_part_eco1 = \
  $(PYTHON) flow/eco1/netlist_patch.py $(R_PART)/1_2_yosys.v $(R_PART_ECO1)/1_2_yosys.v --top swb_part \
    $(KIT_LEFS) --out $(R_PART_ECO1)/eco1_patch.json && \
  cp $(R_PART)/6_final.odb $(R_PART_ECO1)/5_eco1_start.odb && \
  cp $(R_PART)/6_final.sdc $(R_PART_ECO1)/5_route.sdc && \
  cp $(R_PART)/scan_chains.txt $(R_PART_ECO1)/scan_chains_release.txt && \
  $(eco1_part_run) RUN_SCRIPT=$(CURDIR)/flow/common/eco_extract.tcl \
    ECO_EXTRACT_INPUT=5_eco1_start.odb ECO_EXTRACT_STEM=5_eco1_input RUN_LOG_NAME_STEM=5_eco1_input && \
  $(eco1_part_run) RUN_SCRIPT=$(CURDIR)/flow/eco1/part_eco.tcl ECO1_START=5_eco1_start.odb \
    ECO1_SPEF_STEM=5_eco1_input ECO1_PATCH=$(CURDIR)/$(R_PART_ECO1)/eco1_patch.json \
    ECO1_CHAINS_IN=$(CURDIR)/$(R_PART_ECO1)/scan_chains_release.txt RUN_LOG_NAME_STEM=5_eco1 && \
  $(eco1_part_run) RUN_SCRIPT=$(CURDIR)/flow/common/eco_extract.tcl \
    ECO_EXTRACT_INPUT=5_eco1_routed.odb ECO_EXTRACT_STEM=5_eco1_routed RUN_LOG_NAME_STEM=5_eco1_routed && \
  $(eco1_part_run) RUN_SCRIPT=$(CURDIR)/flow/eco1/part_timing.tcl ECO1_TIMING_INPUT=5_eco1_routed.odb \
    ECO1_TIMING_SPEF_STEM=5_eco1_routed ECO1_TIMING_OUTPUT=5_route.odb \
    RUN_LOG_NAME_STEM=5_eco1_timing && \
  $(eco1_part_run) RUN_SCRIPT=$(CURDIR)/flow/common/eco_extract.tcl \
    ECO_EXTRACT_INPUT=5_route.odb ECO_EXTRACT_STEM=5_eco1_output RUN_LOG_NAME_STEM=5_eco1_output

eco1_final_command_swb_part_eco1 = $(call orfs_eco1,swb_part_eco1) do-finish
# The GDS step reads every LEF in the results folder, so the views of an
# earlier run, which define the level's own macro, are removed first.
eco1_gds_command_swb_part_eco1 = rm -f $(R_PART_ECO1)/swb_part.lef $(R_PART_ECO1)/swb_part_abstract.lef && \
  $(call orfs_eco1,swb_part_eco1) do-gds

# the views as the release writes them, then the antenna data on every pin
eco1_views_run = mkdir -p $(CURDIR)/$(eco1_results_$(1)) && for corner in fast typ slow; do \
  VIEWS_ODB=$(CURDIR)/$(eco1_results_$(1))/6_final.odb \
  VIEWS_SPEF=$(CURDIR)/$(eco1_results_$(1))/6_final.spef \
  VIEWS_SDC=$(CURDIR)/constraints/$(eco1_base_$(1))_views.sdc VIEWS_DIR=$(CURDIR)/$(eco1_results_$(1)) \
  VIEWS_OUTLINE=$(if $(filter swb_eco1,$(1)),$(CURDIR)/flow/swb/outline.tcl) \
  $(call orfs_eco1,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/common/views.tcl \
  RUN_LOG_NAME_STEM=views_$$corner CORNERS=$$corner || exit 1; done
eco1_views_command_swb_part_eco1 = $(call eco1_views_run,swb_part_eco1) && \
  mv $(R_PART_ECO1)/swb_part.lef $(R_PART_ECO1)/swb_part_abstract.lef && \
  openroad -no_init -exit -python scripts/lef_antenna.py $(R_PART_ECO1)/6_final.odb \
    $(R_PART_ECO1)/swb_part_abstract.lef $(R_PART_ECO1)/swb_part.lef

# top
eco1_synth_command_swb_eco1 = mkdir -p $(R_TOP_ECO1) && cp $(R_TOP)/1_2_yosys.v $(R_TOP)/1_2_yosys.sdc $(R_TOP_ECO1)/
eco1_top_run = $(call orfs_eco1,swb_eco1) run
eco1_eco_command_swb_eco1 = \
  cp $(R_TOP)/6_final.odb $(R_TOP_ECO1)/5_eco1_start.odb && \
  cp $(R_TOP)/6_final.sdc $(R_TOP_ECO1)/5_route.sdc && \
  cp $(R_TOP)/scan_chains.txt $(R_TOP_ECO1)/scan_chains.txt && \
  $(eco1_top_run) RUN_SCRIPT=$(CURDIR)/flow/eco1/top_eco.tcl ECO1_START=5_eco1_start.odb \
    FLOW_SDC=$(CURDIR)/constraints/swb_func.sdc RUN_LOG_NAME_STEM=5_eco1
eco1_final_command_swb_eco1 = $(call orfs_eco1,swb_eco1) do-finish
eco1_gds_command_swb_eco1 = rm -f $(R_TOP_ECO1)/swb.lef $(R_TOP_ECO1)/swb_abstract.lef && \
  $(call orfs_eco1,swb_eco1) do-gds
eco1_views_command_swb_eco1 = $(call eco1_views_run,swb_eco1) && \
  mv $(R_TOP_ECO1)/swb.lef $(R_TOP_ECO1)/swb_abstract.lef && \
  openroad -no_init -exit -python scripts/lef_antenna.py $(R_TOP_ECO1)/6_final.odb \
    $(R_TOP_ECO1)/swb_abstract.lef $(R_TOP_ECO1)/swb.lef --macro $(R_PART_ECO1)/swb_part.lef

# hand-off views of release 1.1, from the ECO's databases, in build/handoff-1.1
HANDOFF_1_1 = build/handoff-1.1
HANDOFF_WORK_1_1 = build/handoff_work-1.1
handoff_layouts_swb_eco1 = $(SRAM_GDS) $(R_PART_ECO1)/6_final.gds

eco1_handoff_run = $(call orfs_eco1,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/common/handoff_$(2).tcl \
  LOG_DIR=$(CURDIR)/$(HANDOFF_1_1)/logs/$(3) HANDOFF_DIR=$(CURDIR)/$(HANDOFF_1_1)/$(3) \
  HANDOFF_ODB=$(CURDIR)/$(eco1_results_$(1))/6_final.odb

define eco1_handoff_rule
.PHONY: $(1)-handoff
$(1)-handoff: build/$(1)/stamps/views.done
	rm -rf $(HANDOFF_1_1)/$(2) $(HANDOFF_1_1)/logs/$(2)
	mkdir -p $(HANDOFF_1_1)/$(2)
	cp $(eco1_results_$(1))/6_final.gds $(HANDOFF_1_1)/$(2)/$(2).gds
	$(KLAYOUT_PYTHON) scripts/handoff_gds.py $(HANDOFF_1_1)/$(2)/$(2).gds --top $(2) \
	  $(addprefix --macro ,$(handoff_macros_$(2))) $(addprefix --layout ,$(if $(filter swb,$(2)),$(handoff_layouts_swb_eco1),$(SRAM_GDS)))
	openroad -no_init -exit -python scripts/handoff_lef.py $(eco1_results_$(1))/6_final.odb \
	  $(eco1_results_$(1))/$(2).lef $(HANDOFF_1_1)/$(2)/$(2).lef
	$(call eco1_handoff_run,$(1),extract,$(2)) RUN_LOG_NAME_STEM=extract
	for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  lib=$(2)_$$$${mode}_$$$$corner.lib; test $$$$mode != func || lib=$(2)_$$$$corner.lib; \
	  $(call eco1_handoff_run,$(1),liberty,$(2)) RUN_LOG_NAME_STEM=liberty_$$$${mode}_$$$$corner CORNERS=$$$$corner \
	    HANDOFF_MODE_SDC=$(CURDIR)/constraints/$(2)_$$$$mode.sdc HANDOFF_LIB=$(CURDIR)/$(HANDOFF_1_1)/$(2)/$$$$lib \
	    || exit 1; done; done
	for mode in $(HANDOFF_MODES); do \
	  $(call eco1_handoff_run,$(1),sdc,$(2)) RUN_LOG_NAME_STEM=sdc_$$$$mode CORNERS=slow \
	    HANDOFF_MODE_SDC=$(CURDIR)/constraints/$(2)_$$$$mode.sdc \
	    HANDOFF_SDC=$(CURDIR)/$(HANDOFF_1_1)/$(2)/$(2)_$$$$mode.sdc || exit 1; done
	cd $(HANDOFF_1_1)/$(2) && sha256sum $(2)* > SHA256SUMS
endef
$(eval $(call eco1_handoff_rule,swb_part_eco1,swb_part))
$(eval $(call eco1_handoff_rule,swb_eco1,swb))
swb_eco1-handoff: swb_part_eco1-handoff

.PHONY: handoff-1.1
handoff-1.1: swb_part_eco1-handoff swb_eco1-handoff

# Sign-off of release 1.1: release 1.0 rebuilt from its own stages, ECO 1 on
# both levels with their hand-off views, the command at each level of the
# ECO, then the project's own checks on the ECO's databases. The release top
# is built beside the partition's ECO, and the top's ECO and the stricter
# antenna reading beside the partition's sign-off. As for 1.0, the top's
# sign-off waits for the partition's, whose power it reads.
.PHONY: signoff-1.1 signoff-swb_part_eco1 signoff-swb_eco1 own-checks-1.1
signoff-1.1: build/swb_part/stamps/views.done
	status=0; \
	$(MAKE) --no-print-directory build/swb/stamps/final.done > build/swb_flow.log 2>&1 & release_top=$$!; \
	$(MAKE) --no-print-directory swb_part_eco1-handoff || status=1; \
	wait $$release_top || { status=1; cat build/swb_flow.log; }; \
	tail -n 20 build/swb_flow.log; \
	{ $(MAKE) --no-print-directory swb_eco1-handoff && \
	  $(MAKE) --no-print-directory check-antenna-strict-eco1; } > build/swb_eco1_flow.log 2>&1 & top=$$!; \
	$(MAKE) --no-print-directory signoff-swb_part_eco1 || status=1; \
	wait $$top || { status=1; cat build/swb_eco1_flow.log; }; \
	tail -n 20 build/swb_eco1_flow.log; \
	$(MAKE) --no-print-directory signoff-swb_eco1 || status=1; \
	$(MAKE) --no-print-directory -k $(filter-out check-antenna-strict-eco1,$(OWN_CHECKS_1_1)) || status=1; \
	exit $$status

# the command reads the patched bench as well as the patched RTL
signoff-swb_part_eco1: swb_part_eco1-handoff eco1-sources
	signoff run signoff/swb_part_eco1.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/swb_part_eco1

signoff-swb_eco1: swb_eco1-handoff eco1-sources
	signoff run signoff/swb_eco1.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/swb_eco1

OWN_CHECKS_1_1 = check-scan-swb_part_eco1 check-scan-swb_eco1 check-fourstate-eco1 check-flat-timing-eco1 \
  check-utilization-eco1 check-power-margin-eco1 check-views check-antenna-strict-eco1 check-clock-spread-eco1
own-checks-1.1: $(OWN_CHECKS_1_1)
.PHONY: $(OWN_CHECKS_1_1)

check-scan-swb_part_eco1: build/swb_part_eco1/stamps/final.done
	$(PYTHON) scripts/scan_shift.py swb_part --netlist $(R_PART_ECO1)/6_final.v \
	  --chains $(R_PART_ECO1)/scan_chains.txt --work build/scan/swb_part_eco1

check-scan-swb_eco1: build/swb_part_eco1/stamps/final.done build/swb_eco1/stamps/final.done
	$(PYTHON) scripts/scan_shift.py swb --netlist $(R_TOP_ECO1)/6_final.v --chains $(R_TOP_ECO1)/scan_chains.txt \
	  --part-netlist $(R_PART_ECO1)/6_final.v --part-chains $(R_PART_ECO1)/scan_chains.txt --work build/scan/swb_eco1

check-fourstate-eco1: eco1-sources
	$(PYTHON) scripts/fourstate.py --design designs/swb_eco1.json --work build/fourstate_eco1

check-flat-timing-eco1:
	$(PYTHON) scripts/flat_timing.py --out build/flat_timing_eco1 \
	  --top-netlist build/signoff/swb_eco1/layout/final.v --part-netlist build/signoff/swb_part_eco1/layout/final.v \
	  --top-spef 'build/signoff/swb_eco1/parasitics/{corner_name}.spef' \
	  --part-spef 'build/signoff/swb_part_eco1/parasitics/{corner_name}.spef' \
	  --top-slacks 'build/signoff/swb_eco1/timing/{mode}/{corner_name}/sta.tsv'

# The ECO's cells go into the release's frozen outline, so its band is the
# release's raised by the ECO's cell budget (600 cells, about 11,700 um2,
# 0.56% of the free core area); the frozen check holds the outline itself.
check-utilization-eco1: build/swb_part_eco1/stamps/final.done
	UTIL_BAND="51.5 53.1" MACRO_PLACE_HALO="40 20" openroad -no_init -exit \
	  -db $(R_PART_ECO1)/6_final.odb scripts/utilization.tcl

check-power-margin-eco1:
	$(PYTHON) scripts/power_margin.py signoff/swb_part_eco1.toml signoff/swb_eco1.toml

check-views: build/swb_part_eco1/stamps/views.done build/swb_eco1/stamps/views.done
	$(PYTHON) scripts/check_views.py --handoff $(HANDOFF_1_1) --work $(HANDOFF_WORK_1_1)/check_views \
	  --variant eco1 --antenna

.PHONY: check-views-spoiled
check-views-spoiled: build/swb_part_eco1/stamps/views.done build/swb_eco1/stamps/views.done
	$(PYTHON) tests/faults/spoil_views.py --handoff $(HANDOFF_1_1) --work $(HANDOFF_WORK_1_1)/spoiled \
	  --variant eco1 --antenna

check-antenna-strict-eco1: build/swb_eco1/stamps/gds.done
	$(PYTHON) scripts/antenna_strict.py $(R_TOP_ECO1)/6_final.gds --top swb --work $(ANTENNA_WORK)/swb_eco1

check-clock-spread-eco1:
	$(PYTHON) scripts/clock_spread.py --out build/clock_spread_eco1 \
	  --part-odb build/signoff/swb_part_eco1/layout/final.odb --top-odb build/signoff/swb_eco1/layout/final.odb \
	  --part-netlist build/signoff/swb_part_eco1/layout/final.v --top-netlist build/signoff/swb_eco1/layout/final.v \
	  --part-spef 'build/signoff/swb_part_eco1/parasitics/{corner_name}.spef' \
	  --top-spef 'build/signoff/swb_eco1/parasitics/{corner_name}.spef' \
	  --part-view '$(R_PART_ECO1)/swb_part_{corner}.lib' \
	  --signoff-report 'build/signoff/{level}_eco1/report.json'
