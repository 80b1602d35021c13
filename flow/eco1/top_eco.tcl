source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO1_START) 5_route.sdc

# The partitions' views are those of the ECO. Their ports and pins are the
# release's, so the top keeps its cells and wires, and only the clock spine's
# buffers without a load go.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] remove_unloaded.tcl]
set block [ord::get_db_block]

estimate_parasitics -placement
puts "eco1: timing of the release top on the new partition views (placement estimates)"
report_worst_slack -max
report_worst_slack -min

remove_fillers
if {[env_var_exists_and_non_empty GLOBAL_ROUTE_LAYERS_TCL]} {
  source $::env(GLOBAL_ROUTE_LAYERS_TCL)
}
global_route -start_incremental
set removed [unloaded::remove_buffers]
if {[llength $removed] != 2} {
  utl::error FLW 902 "eco1: [llength $removed] buffers without a load removed, where the release has two"
}
foreach name $unloaded::reroute_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 903 "eco1: net $name to route again is gone"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -allow_congestion

set route_args [list -verbose 1 -output_drc $::env(REPORTS_DIR)/5_eco1_drc.rpt]
if {[env_var_exists_and_non_empty OR_SEED]} {
  lappend route_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$route_args
check_antennas -report_file $::env(REPORTS_DIR)/5_eco1_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
if {![design_is_routed]} {
  utl::error FLW 904 "eco1: the design has unrouted nets"
}
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
