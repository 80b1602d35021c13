source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(SWB_STAGE)
set sdc [expr {[file exists $::env(RESULTS_DIR)/$stage.sdc] ? "$stage.sdc" : "3_place.sdc"}]
load_design $stage.odb $sdc

# the routed top is read with the sign-off run's extraction of its corner
if {[info exists ::env(SWB_SPEF)]} {
  read_spef $::env(SWB_SPEF)
  set_propagated_clock [all_clocks]
} else {
  estimate_parasitics -placement
}

report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end

puts "\nacquisition broadcast"
foreach part {u_part0 u_part1 u_part2 u_part3} {
  report_checks -path_delay max -to [get_pins $part/acq_start] -format end
}
report_checks -path_delay max -to [get_pins u_part3/acq_start] -fields {slew cap fanout} -digits 3

puts "\nIQ read path"
set srams [get_cells -filter "ref_name == RM_IHPSG13_1P_512x64_c2_bm_bist"]
report_checks -path_delay max -from $srams -group_path_count 3 -format end
report_checks -path_delay max -from $srams -digits 3
report_checks -path_delay max -to [get_ports {rd_*}] -digits 3

puts "\nsample bus at each partition"
foreach part {u_part0 u_part1 u_part2 u_part3} {
  report_checks -path_delay max -to [get_pins "$part/smp_valid $part/smp_data[*]"] -format end
}

puts "\npartial sums"
report_checks -path_delay max -from [get_pins u_part*/ps_*] -group_path_count 4 -format end
report_checks -path_delay max -to [get_pins u_part*/ps_credit] -group_path_count 4 -format end
