SWB_RESULTS = build/swb/flow/results/ihp-sg13g2/swb/base

.PHONY: swb-image swb-place-timing swb-final-timing

swb-image: build/swb/stamps/place.done
	SWB_ODB=$(SWB_RESULTS)/3_place.odb SWB_IMAGE=runs/swb_placed.png \
	  openroad -python -exit scripts/swb_layout_image.py

# worst paths, the acquisition broadcast, the IQ read path and the partial sums
swb-place-timing: build/swb/stamps/place.done
	$(call orfs,swb) run RUN_SCRIPT=$(CURDIR)/flow/swb/report_timing.tcl SWB_STAGE=3_place \
	  2>&1 | tee build/swb/place_timing.log

# the same paths on the finished top, with the slow corner's extraction from
# its sign-off run
swb-final-timing: build/swb/stamps/final.done
	test -f build/signoff/swb/parasitics/slow_1p08V_125C.spef
	$(call orfs,swb) run RUN_SCRIPT=$(CURDIR)/flow/swb/report_timing.tcl SWB_STAGE=6_final CORNERS=slow \
	  SWB_SPEF=$(CURDIR)/build/signoff/swb/parasitics/slow_1p08V_125C.spef \
	  2>&1 | tee build/swb/final_timing.log
