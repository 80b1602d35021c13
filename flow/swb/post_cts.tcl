# The spine is balanced on the built trees before the shared steps attach
# the IQ SRAMs and repair timing.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# The tree builder left ring_clk buffers driving 474 fF over the die (run
# top-r5). Clock wires longer than 450 um are split before the balance. The
# limit stays above the spine's pitch, so the spine's hops are kept.
repair_clock_nets -max_wire_length [expr {max(450, $::env(CLOCK_SPINE_PITCH) + 25)}]
estimate_parasitics -placement
source [file join [file dirname [info script]] clock_balance.tcl]

source [file join [file dirname [info script]] .. common post_cts.tcl]
