# The spine is balanced on the built trees before the shared steps attach
# the IQ SRAMs and repair timing.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
source [file join [file dirname [info script]] clock_balance.tcl]

source [file join [file dirname [info script]] .. common post_cts.tcl]
