# swb_mode is func or shift when a sign-off mode sources this file, views when the hand-off
# timing views are written (the flow's mode without port drivers), and flow otherwise
if {![info exists swb_mode]} {
  set swb_mode flow
}

# clocks
if {$swb_mode eq "shift"} {
  set core_period 40.0
  set ring_period 40.0
} else {
  set core_period 8.695
  set ring_period 50.0
}
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# mode pins
# test_mode and scan_en are held by case analysis only in the sign-off modes, so that the
# flow repairs hold on the shift paths while it closes the functional ones
if {$swb_mode eq "func"} {
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
} elseif {$swb_mode eq "shift"} {
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 1 [get_ports scan_en]
}
if {$swb_mode eq "views"} {
  set_case_analysis 0 [get_ports test_mode]
}

# drivers, loads and variation
if {$swb_mode ne "views"} {
  set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]
set_load 0.020 [all_inputs]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The IQ SRAMs' Liberty gives the A_DOUT limit in farads in a picofarad library, so sign-off holds
# those pins to this design limit instead. It is the smallest limit of the kit's cells and tightens
# none of them.
set_max_capacitance 0.3 [current_design]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set ring_edge [at_mean_arrival ring_clk]

# sample bus
set_input_delay {*}$core_edge -max 3.1 [get_ports {smp_valid smp_data[*]}]
set_input_delay {*}$core_edge -min 0.0 [get_ports {smp_valid smp_data[*]}]

# transmit
set_output_delay {*}$core_edge -max 4.3 [get_ports {tx_trig tx_push tx_sel[*]}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {tx_trig tx_push tx_sel[*]}]

# read-out
set_input_delay {*}$core_edge -max 3.9 [get_ports rd_ready]
set_input_delay {*}$core_edge -min 0.0 [get_ports rd_ready]
set read_outputs [get_ports {rd_valid rd_data[*] rd_last rd_shot[*] rd_angle[*]}]
set_output_delay {*}$core_edge -max 3.9 $read_outputs
set_output_delay {*}$core_edge -min 0.0 $read_outputs

# register ring, half of the ring period each way
set_input_delay {*}$ring_edge -max [expr {$ring_period / 2}] [get_ports {ring_in[*]}]
set_input_delay {*}$ring_edge -min 0.0 [get_ports {ring_in[*]}]
set_output_delay {*}$ring_edge -max [expr {$ring_period / 2}] [get_ports {ring_out[*]}]
set_output_delay {*}$ring_edge -min 0.0 [get_ports {ring_out[*]}]

# scan, chains 3:0 of each level on clk and chain 4 on ring_clk
# Each scan port has a tenth of its clock's period, because the chains of partition 3 cross
# 6.5 mm of the die from the west edge and the partition itself holds half the period.
set ring_chains {}
foreach level {0 1 2 3 4} {
  lappend ring_chains [expr {5 * $level + 4}]
}
set core_scan_in {}
set core_scan_out {}
set ring_scan_in {}
set ring_scan_out {}
for {set chain 0} {$chain < 25} {incr chain} {
  if {$chain in $ring_chains} {
    lappend ring_scan_in "scan_in\[$chain\]"
    lappend ring_scan_out "scan_out\[$chain\]"
  } else {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
  }
}
set core_scan_budget [expr {0.1 * $core_period}]
set ring_scan_budget [expr {0.1 * $ring_period}]
set_input_delay {*}$core_edge -max $core_scan_budget [get_ports $core_scan_in]
set_input_delay {*}$core_edge -min 0.0 [get_ports $core_scan_in]
set_output_delay {*}$core_edge -max $core_scan_budget [get_ports $core_scan_out]
set_output_delay {*}$core_edge -min 0.0 [get_ports $core_scan_out]
set_input_delay {*}$ring_edge -max $ring_scan_budget [get_ports $ring_scan_in]
set_input_delay {*}$ring_edge -min 0.0 [get_ports $ring_scan_in]
set_output_delay {*}$ring_edge -max $ring_scan_budget [get_ports $ring_scan_out]
set_output_delay {*}$ring_edge -min 0.0 [get_ports $ring_scan_out]

# scan enable
# test_mode is static in every mode and gets no delay, so the flow leaves its reset bypass to
# the bound on rst_n and ring_rst_n below
if {$swb_mode in {flow views}} {
  set_input_delay {*}$core_edge -max $core_scan_budget [get_ports scan_en]
  set_input_delay {*}$core_edge -min 0.0 [get_ports scan_en]

  # Timed from clk, scan_en would reach the ring_clk registers of the top
  # and the partitions under the one-cycle crossing bound below, a path that
  # exists only in the flow's mode, since the sign-off modes hold scan_en.
  set_false_path -setup -from [get_ports scan_en] -to [get_clocks ring_clk]
}

# resets
# rst_n and ring_rst_n are asserted asynchronously and released through each level's own
# synchronizer. The bound of one core cycle keeps the release at the four partitions and the
# top within one cycle of each other, and hold has no meaning for an asynchronous input.
set_max_delay -ignore_clock_latency $core_period -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# ring handshakes
# The register ring crosses between ring_clk and clk only at the handshakes, whose request
# and acknowledge pass two-flop synchronizers and whose address, data and write flag are held
# while the request is raised. One core cycle from launch to capture lets the held bits settle
# before the synchronized request that qualifies them, at either clock.
set_max_delay -ignore_clock_latency 8.695 -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 8.695 -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
