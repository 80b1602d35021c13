source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_EXTRACT_INPUT) 5_route.sdc
source [file join [file dirname [info script]] eco_names.tcl]

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# The extraction rules are nominal only. The slow corner takes their
# capacitance times 1.12, as sign-off does. adjust_rc scales from the
# extracted values, not from the last adjustment, so the fast file holds
# 0.88 / 1.12 = 0.786 times nominal where sign-off takes 0.88. The ECO thus
# reads hold at the fast corner about 20 ps worse than sign-off (run
# part-e5) and repairs more than it must. The extractor reorders every wire of the database, after which the
# detailed router no longer takes the kept wires as routed, so the ECO
# reads these files in a session of its own.
set stem $::env(RESULTS_DIR)/$::env(ECO_EXTRACT_STEM)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef ${stem}_slow.spef
adjust_rc -cc_factor [expr {0.88 / 1.12}] -gndc_factor [expr {0.88 / 1.12}]
write_spef ${stem}_fast.spef
read_spef -corner slow ${stem}_slow.spef
read_spef -corner fast ${stem}_fast.spef

puts "eco: timing of $::env(ECO_EXTRACT_INPUT)"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
