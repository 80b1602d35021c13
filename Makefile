FLOW_HOME ?= /opt/orfs/flow

NUM_CORES ?= 8
PYTHON ?= python3
SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c
export FLOW_HOME
export TMPDIR = /tmp

LEVELS = swb_part swb
STAGES = synth floorplan place cts route eco final gds views early_views

# build/ may be a link into a cache that does not exist yet
$(shell test -L build && mkdir -p "$$(readlink -m build)")

.DEFAULT_GOAL := help
.PHONY: help FORCE
help:
	@echo "targets: LEVEL-STAGE for LEVEL in $(LEVELS) and STAGE in $(STAGES)"
	@echo "         ci ci-signoff ci-flow ci-early check-floorplan swb_part-image clean-LEVEL"
	@echo "         release 1.2: signoff handoff own-checks, LEVEL-STAGE for swb_part_eco2-eco and swb_eco2-STAGE for STAGE in $(ECO2_STAGES_swb_eco2)"
	@echo "         release 1.1: signoff-1.1 handoff-1.1 own-checks-1.1, LEVEL-STAGE for LEVEL in $(ECO1_LEVELS) and STAGE in $(ECO1_STAGES)"
	@echo "         release 1.0: signoff-1.0 handoff-1.0 own-checks-1.0"
FORCE:

# flow invocation
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
  WORK_HOME=$(CURDIR)/build/$(1)/flow \
  NUM_CORES=$(NUM_CORES)
results = build/$(1)/flow/results/ihp-sg13g2/$(1)/base
stamps = build/$(1)/stamps

# flow targets of each stage
synth_steps = do-yosys-canonicalize do-yosys do-1_synth
floorplan_steps = do-floorplan
place_steps = do-place do-3_6_place_repair_timing
gpl_steps = do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
cts_steps = do-cts
route_steps = do-route
final_steps = do-finish
gds_steps = do-gds

# stage order and main result
synth_after =
floorplan_after = synth
place_after = floorplan
gpl_after = floorplan
cts_after = place
route_after = cts
eco_after = route
final_after = eco
gds_after = final
views_after = gds
early_views_after = place

synth_result = 1_synth.odb
floorplan_result = 2_floorplan.odb
place_result = 3_place.odb
gpl_result = 3_3_place_gp.odb
cts_result = 4_cts.odb
route_result = 5_route.odb
eco_result = 5_4_eco.odb
final_result = 6_final.odb
gds_result = 6_final.gds
views_result = $(1).lef
early_views_result = early_views/$(1).lef

# files that only the view scripts read
views_extra = flow/common/views.tcl scripts/lef_outline.py $(wildcard constraints/$(1)*.sdc)
early_views_extra = $(views_extra)

# bank views with the output capacitance limit in the library's unit
SRAM_VIEWS = $(foreach corner,slow_1p08V_125C fast_1p32V_m55C typ_1p20V_25C,build/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_$(corner).lib)

build/lib/%.lib: $(FLOW_HOME)/platforms/ihp-sg13g2/lib/%.lib
	@mkdir -p $(@D)
	sed 's/max_capacitance *: *"6.4e-14"/max_capacitance : 0.064/' $< > $@

# A stage's hash is rewritten only when its inputs change, and its done stamp
# follows the hash, so a fresh checkout with new file dates reruns nothing.
define stage_rules
$(call stamps,$(1))/$(2).hash: FORCE $(if $($(2)_after),$(call stamps,$(1))/$($(2)_after).hash,$(SRAM_VIEWS))
	@mkdir -p $(call stamps,$(1))
	@$(PYTHON) flow/common/stage_stamp.py $(2) $$@ --config flow/$(1)/config.mk \
	  $(if $($(2)_after),--after $(call stamps,$(1))/$($(2)_after).hash) \
	  $(if $(call $(2)_extra,$(1)),--extra $(call $(2)_extra,$(1))) \
	  --result $(call results,$(1))/$(call $(2)_result,$(1))

$(call stamps,$(1))/$(2).done: $(call stamps,$(1))/$(2).hash $(if $($(2)_after),$(call stamps,$(1))/$($(2)_after).done)
	$$(call $(call command_of,$(2)),$(1),$(2))
	$$(call $(2)_finish,$(1))
	touch $$@

.PHONY: $(1)-$(2)
$(1)-$(2): $(call stamps,$(1))/$(2).done
endef

# A stage runs its flow targets, unless it has a command of its own.
stage_command = $(call orfs,$(1)) $($(2)_steps)
own_commands = eco_command views_command early_views_command
command_of = $(firstword $(filter $(1)_command,$(own_commands)) stage_command)

# The partition's global placer is not timing-driven, so setup and hold are
# repaired once after detailed placement, and the clock tree starts from there.
place_finish = cp $(call results,$(1))/3_6_place_repair_timing.odb $(call results,$(1))/3_place.odb

# The last violations of the routed partition are repaired on its database
# (extracted, edited, routed again), which then goes on to the finish. The
# layout is extracted in sessions of their own before and after the edits.
# The ECO reads the route stage's own result, so it can run again.
ECO_LEVELS = swb_part swb
eco_extra = $(if $(filter $(1),$(ECO_LEVELS)),flow/common/eco.tcl flow/common/eco_extract.tcl flow/common/eco_names.tcl)
eco_command = $(if $(filter $(1),$(ECO_LEVELS)),$(call eco_run,$(1)),cp $(call results,$(1))/5_route.odb $(call results,$(1))/5_4_eco.odb)
eco_run = $(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/common/eco_extract.tcl $(call eco_sdc,$(1)) \
    ECO_EXTRACT_INPUT=5_3_fillcell.odb ECO_EXTRACT_STEM=5_4_eco_input RUN_LOG_NAME_STEM=5_4_eco_input && \
  $(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl $(call eco_sdc,$(1)) \
    ECO_INPUT=5_3_fillcell.odb ECO_SPEF_STEM=5_4_eco_input RUN_LOG_NAME_STEM=5_4_eco && \
  $(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/common/eco_extract.tcl $(call eco_sdc,$(1)) \
    ECO_EXTRACT_INPUT=5_4_eco.odb ECO_EXTRACT_STEM=5_4_eco RUN_LOG_NAME_STEM=5_4_eco_output

# The top's ECO reads the functional constraints. In the flow's own mode the
# paths from scan_en into the partitions (-2.3 ns, which exist in no sign-off
# mode) were the setup repair's worst endpoints, and the repair stopped on
# them with GRT-0703 in run top-r4.
eco_sdc = $(if $(filter swb,$(1)),FLOW_SDC=$(CURDIR)/constraints/swb_func.sdc)
eco_finish = cp $(call results,$(1))/5_4_eco.odb $(call results,$(1))/5_route.odb

# The partition's views are written from an SDC without drivers, one corner
# in each session, since with several corners loaded the fast view takes the
# slow clock-to-output. The top is built on the routed partition's views;
# CI builds it on early views from the placed partition.
views_source = $(if $(filter early_views,$(2)),3_place,6_final)
views_dir = $(CURDIR)/$(call results,$(1))$(if $(filter early_views,$(2)),/early_views)
views_command = mkdir -p $(call views_dir,$(1),$(2)) && for corner in fast typ slow; do \
  VIEWS_ODB=$(CURDIR)/$(call results,$(1))/$(call views_source,$(1),$(2)).odb \
  VIEWS_SPEF=$(CURDIR)/$(call results,$(1))/$(call views_source,$(1),$(2)).spef \
  VIEWS_SDC=$(CURDIR)/constraints/$(1)_views.sdc VIEWS_DIR=$(call views_dir,$(1),$(2)) \
  VIEWS_OUTLINE=$(if $(filter swb,$(1)),$(CURDIR)/flow/swb/outline.tcl) \
  $(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/common/views.tcl \
  RUN_LOG_NAME_STEM=$(2)_$$corner CORNERS=$$corner || exit 1; done
early_views_command = $(views_command)

$(foreach level,$(LEVELS),$(foreach stage,$(STAGES) gpl,$(eval $(call stage_rules,$(level),$(stage)))))

$(foreach level,$(LEVELS),$(eval clean-$(level): ; rm -rf build/$(level)))
.PHONY: $(addprefix clean-,$(LEVELS))

# CI
# The checks of the RTL and benches run for both levels side by side, and
# the lock, design and bench checks of each ECO's configurations after them.
# The partition is then built through placement, and the early sign-off
# judges its constraints on the placed database and the top's on its
# synthesized netlist, which needs the partition's views.
CI_CHECKS = lock,design,bench,coverage,mutants
CI_ECO_CHECKS = lock,design,bench

.PHONY: ci ci-signoff ci-flow ci-early
ci: ci-signoff ci-flow ci-early check-floorplan check-fourstate

ci-signoff:
	@mkdir -p build/ci
	signoff run signoff/swb_part.toml --only $(CI_CHECKS) -j 6 --out build/ci/swb_part \
	  > build/ci/swb_part.log 2>&1 & part=$$!; \
	signoff run signoff/swb.toml --only $(CI_CHECKS) -j 6 --out build/ci/swb \
	  > build/ci/swb.log 2>&1 & top=$$!; \
	wait $$part; part_status=$$?; wait $$top; top_status=$$?; \
	cat build/ci/swb_part.log build/ci/swb.log; \
	test $$part_status -eq 0 && test $$top_status -eq 0
	$(PYTHON) flow/eco1/sources.py
	signoff run signoff/swb_part_eco1.toml --only $(CI_ECO_CHECKS) -j 6 --out build/ci/swb_part_eco1 \
	  > build/ci/swb_part_eco1.log 2>&1 & part=$$!; \
	signoff run signoff/swb_eco1.toml --only $(CI_ECO_CHECKS) -j 6 --out build/ci/swb_eco1 \
	  > build/ci/swb_eco1.log 2>&1 & top=$$!; \
	wait $$part; part_status=$$?; wait $$top; top_status=$$?; \
	cat build/ci/swb_part_eco1.log build/ci/swb_eco1.log; \
	test $$part_status -eq 0 && test $$top_status -eq 0
	$(PYTHON) flow/eco2/sources.py
	signoff run signoff/swb_part_eco2.toml --only $(CI_ECO_CHECKS) -j 6 --out build/ci/swb_part_eco2 \
	  > build/ci/swb_part_eco2.log 2>&1 & part=$$!; \
	signoff run signoff/swb_eco2.toml --only $(CI_ECO_CHECKS) -j 6 --out build/ci/swb_eco2 \
	  > build/ci/swb_eco2.log 2>&1 & top=$$!; \
	wait $$part; part_status=$$?; wait $$top; top_status=$$?; \
	cat build/ci/swb_part_eco2.log build/ci/swb_eco2.log; \
	test $$part_status -eq 0 && test $$top_status -eq 0

ci-flow: build/swb_part/stamps/gpl.done
	CHECK_ODB=$(CURDIR)/$(call results,swb_part)/3_3_place_gp.odb \
	  $(call orfs,swb_part) run RUN_SCRIPT=$(CURDIR)/flow/common/ci_checks.tcl RUN_LOG_NAME_STEM=ci_checks

EARLY_VIEWS = $(call results,swb_part)/early_views

ci-early: build/swb_part/stamps/place.done
	$(MAKE) --no-print-directory build/swb/stamps/synth.done PART_VIEWS_STAGE=early_views \
	  SWB_PART_VIEWS=$(CURDIR)/$(EARLY_VIEWS)
	signoff run signoff/swb_part.toml --early $(call results,swb_part)/3_place.odb --out build/ci/swb_part_early
	signoff run signoff/swb.toml --early $(call results,swb)/1_2_yosys.v -D part_views=$(EARLY_VIEWS) \
	  --out build/ci/swb_early

# the top's configuration reads the partition's abstract
PART_VIEWS_STAGE ?= views
build/swb/stamps/synth.hash: build/swb_part/stamps/$(PART_VIEWS_STAGE).done

# Global placement leaves cells in the halos and the gap strip until they are
# legalized, so the floorplan is checked on the placed database.
.PHONY: check-floorplan
check-floorplan: build/swb_part/stamps/place.done
	$(PYTHON) scripts/check_floorplan.py flow/swb_part/config.mk $(call results,swb_part)/3_place.odb

.PHONY: swb_part-image
swb_part-image: build/swb_part/stamps/place.done
	klayout -zz -r scripts/part_layout_image.py -rd odb=$(call results,swb_part)/3_place.odb \
	  -rd out=runs/swb_part_placed.png

# hand-off views of a level, from its signed-off database: GDS, LEF,
# Liberty of each mode at each corner, netlists, SPEF of each extraction
# corner and the constraints of each mode as plain SDC
HANDOFF = build/handoff-1.0
HANDOFF_WORK = build/handoff_work-1.0
HANDOFF_CORNERS = slow typ fast
HANDOFF_MODES = func shift
KLAYOUT_PYTHON ?= $(PYTHON_EXE)

# The flow's GDS of the top already holds the partition's and the SRAMs'
# layout. It is handed off as sign-off passed it, after a census of the
# macros and a comparison of their cells with their own GDS.
SRAM_GDS = $(FLOW_HOME)/platforms/ihp-sg13g2/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds
handoff_macros_swb_part = RM_IHPSG13_1P_512x64_c2_bm_bist=4
handoff_macros_swb = swb_part=4 RM_IHPSG13_1P_512x64_c2_bm_bist=18
handoff_layouts_swb_part = $(SRAM_GDS)
handoff_layouts_swb = $(SRAM_GDS) $(call results,swb_part)/6_final.gds

handoff_run = $(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/common/handoff_$(2).tcl \
  LOG_DIR=$(CURDIR)/$(HANDOFF)/logs/$(1) HANDOFF_DIR=$(CURDIR)/$(HANDOFF)/$(1) \
  HANDOFF_ODB=$(CURDIR)/$(call results,$(1))/6_final.odb

define handoff_rule
.PHONY: $(1)-handoff
$(1)-handoff: build/$(1)/stamps/views.done
	rm -rf $(HANDOFF)/$(1) $(HANDOFF)/logs/$(1)
	mkdir -p $(HANDOFF)/$(1)
	cp $(call results,$(1))/6_final.gds $(HANDOFF)/$(1)/$(1).gds
	$(KLAYOUT_PYTHON) scripts/handoff_gds.py $(HANDOFF)/$(1)/$(1).gds --top $(1) \
	  $(addprefix --macro ,$(handoff_macros_$(1))) $(addprefix --layout ,$(handoff_layouts_$(1)))
	openroad -no_init -exit -python scripts/handoff_lef.py $(call results,$(1))/6_final.odb \
	  $(call results,$(1))/$(1).lef $(HANDOFF)/$(1)/$(1).lef
	$(call handoff_run,$(1),extract) RUN_LOG_NAME_STEM=extract
	for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  lib=$(1)_$$$${mode}_$$$$corner.lib; test $$$$mode != func || lib=$(1)_$$$$corner.lib; \
	  $(call handoff_run,$(1),liberty) RUN_LOG_NAME_STEM=liberty_$$$${mode}_$$$$corner CORNERS=$$$$corner \
	    HANDOFF_MODE_SDC=$(CURDIR)/constraints/$(1)_$$$$mode.sdc HANDOFF_LIB=$(CURDIR)/$(HANDOFF)/$(1)/$$$$lib \
	    || exit 1; done; done
	for mode in $(HANDOFF_MODES); do \
	  $(call handoff_run,$(1),sdc) RUN_LOG_NAME_STEM=sdc_$$$$mode CORNERS=slow \
	    HANDOFF_MODE_SDC=$(CURDIR)/constraints/$(1)_$$$$mode.sdc \
	    HANDOFF_SDC=$(CURDIR)/$(HANDOFF)/$(1)/$(1)_$$$$mode.sdc || exit 1; done
	cd $(HANDOFF)/$(1) && sha256sum $(1)* > SHA256SUMS
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_rule,$(level))))

.PHONY: handoff-1.0
handoff-1.0: swb_part-handoff swb-handoff

# Each level's views are held to its routed database: the LEF's outline,
# pins and obstructions, the netlist against each corner's SPEF, and the
# top's Liberty arcs at every corner of both modes.
.PHONY: check-views-1.0 check-views-spoiled-1.0
check-views-1.0: build/swb_part/stamps/views.done build/swb/stamps/views.done
	$(PYTHON) scripts/check_views.py --handoff $(HANDOFF) --work $(HANDOFF_WORK)/check_views

# every part of the check must fail once on a spoiled view
check-views-spoiled-1.0: build/swb_part/stamps/views.done build/swb/stamps/views.done
	$(PYTHON) tests/faults/spoil_views.py --handoff $(HANDOFF) --work $(HANDOFF_WORK)/spoiled

# no control output unknown after reset, in a four-state simulation
.PHONY: check-fourstate
check-fourstate:
	$(PYTHON) scripts/fourstate.py

# Sign-off of release 1.0: both levels from the checkout to GDS with their
# hand-off views, the command at each level, then the project's own checks.
# Every step runs, and the target fails if any did. The partition's sign-off
# runs while the top is built, and the top's sign-off waits for it, because
# the top's IR check reads the partition's power from that run. Release 1.1
# (make signoff-1.1) is in flow/eco1/eco1.mk, release 1.2 (make signoff) in
# flow/eco2/eco2.mk.
SIGNOFF_JOBS ?= 6
SIGNOFF_FLAGS ?=

.PHONY: signoff-1.0 signoff-swb_part signoff-swb own-checks-1.0
signoff-1.0: swb_part-handoff
	status=0; \
	$(MAKE) --no-print-directory swb-handoff > build/swb_flow.log 2>&1 & top=$$!; \
	$(MAKE) --no-print-directory signoff-swb_part || status=1; \
	wait $$top || { status=1; cat build/swb_flow.log; }; \
	tail -n 20 build/swb_flow.log; \
	$(MAKE) --no-print-directory signoff-swb || status=1; \
	$(MAKE) --no-print-directory -k own-checks-1.0 || status=1; \
	exit $$status

signoff-swb_part: swb_part-handoff
	signoff run signoff/swb_part.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/swb_part

signoff-swb: swb-handoff
	signoff run signoff/swb.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/swb

# the project's own checks, each of which fails on a missing input
OWN_CHECKS = check-scan-swb_part check-scan-swb check-fourstate check-flat-timing \
  check-utilization check-power-margin check-views-1.0 check-antenna-strict
own-checks-1.0: $(OWN_CHECKS)
.PHONY: $(OWN_CHECKS)

# shift through every chain of each level's final netlist
check-scan-swb_part: build/swb_part/stamps/final.done
	$(PYTHON) scripts/scan_shift.py swb_part

check-scan-swb: build/swb_part/stamps/final.done build/swb/stamps/final.done
	$(PYTHON) scripts/scan_shift.py swb

# Each level is read as its sign-off run exported and extracted it, so that
# the netlist holds the antenna diodes that the parasitics name. The flow's
# own netlist leaves them out, which dropped the wire of every net with a
# diode (hold -0.279 ns at partition 3's bank pins, runs part-e1 and top-r4).
check-flat-timing:
	$(PYTHON) scripts/flat_timing.py --out build/flat_timing

# The band is the specification's 52% with half a point either side.
check-utilization: build/swb_part/stamps/final.done
	UTIL_BAND="51.5 52.5" MACRO_PLACE_HALO="40 20" openroad -no_init -exit \
	  -db $(call results,swb_part)/6_final.odb scripts/utilization.tcl

# The sign-off command reads no antenna values for the partitions' inputs,
# and the kit's deck lets a diode that the top joins only on a higher layer
# protect them, so the top's GDS is read again with a stricter copy of it.
ANTENNA_WORK = build/antenna_strict
check-antenna-strict: build/swb/stamps/gds.done
	$(PYTHON) scripts/antenna_strict.py $(call results,swb)/6_final.gds --top swb --work $(ANTENNA_WORK)/swb

# the check must fail on an inverter input with a long wire and no diode
.PHONY: check-antenna-strict-spoiled
check-antenna-strict-spoiled:
	mkdir -p $(ANTENNA_WORK)/spoiled
	$(KLAYOUT_PYTHON) tests/faults/antenna_wire.py $(ANTENNA_WORK)/spoiled/antenna_wire.gds --length 1000
	! $(PYTHON) scripts/antenna_strict.py $(ANTENNA_WORK)/spoiled/antenna_wire.gds --top antenna_wire \
	  --work $(ANTENNA_WORK)/spoiled > $(ANTENNA_WORK)/spoiled.log
	cat $(ANTENNA_WORK)/spoiled.log
	grep -q "ANTENNA STRICT FAIL: 12 markers in antenna_wire" $(ANTENNA_WORK)/spoiled.log

# reads both levels' power and ir results from the sign-off runs
check-power-margin:
	$(PYTHON) scripts/power_margin.py signoff/swb_part.toml signoff/swb.toml

# IR and electromigration page at 1.25 times peak power, from the recorded
# sign-off runs of both levels; the page is release 1.1's, and 1.0's stands
# in commit c1b58ba
POWER_RUNS = part-eco1-t7 top-eco1-t2
POWER_RUNS_1_0 = part-v6 top-v8

.PHONY: power-report power-report-1.0
power-report:
	$(PYTHON) scripts/power_report.py signoff/swb_part_eco1.toml signoff/swb_eco1.toml --runs $(POWER_RUNS) \
	  --out doc/power.rst --picture doc/power_vdd_drop.png

power-report-1.0:
	$(PYTHON) scripts/power_report.py signoff/swb_part.toml signoff/swb.toml --runs $(POWER_RUNS_1_0) \
	  --out doc/power.rst --picture doc/power_vdd_drop.png

-include flow/swb/swb.mk
include flow/eco1/eco1.mk
include flow/eco2/eco2.mk
