source /opt/signoff/sdc.tcl

# The implementation flow reads this file as it stands, with scan_en and
# test_mode left free so that both functional and shift paths are repaired.
# The sign-off modes set swb_mode and hold both by case analysis. The
# partition's timing views are written in mode views, which is the flow's
# mode without port drivers.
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

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The banks' Liberty gives the A_DOUT limit in farads in a picofarad library, so sign-off holds
# those pins to this design limit instead. It is the smallest limit of the kit's cells and tightens
# none of them.
set_max_capacitance 0.3 [current_design]

# test mode
# scan_en and test_mode are both held at 0 in func and at 1 in shift
if {$swb_mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
} elseif {$swb_mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
} elseif {$swb_mode eq "views"} {
  # The views model the functional mode. With test_mode free, the reset
  # bypass carried rst_n to every flop and the view asked the top for the
  # reset 6.4 ns before the edge, a path that exists only in test mode.
  set_case_analysis 0 [get_ports test_mode]
}

# port drivers and loads
# The timing model would count a driver into every arc from an input, so
# the views are written without one and the top times its own drivers.
if {$swb_mode ne "views"} {
  set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
}
set_load 0.020 [all_inputs]
set_load 0.020 [all_outputs]

set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# sample bus
# 3.1 ns at the top's port plus up to 1.9 ns across the top
set_input_delay {*}$core_clock -max 5.0 [get_ports {smp_valid smp_data[*]}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {smp_valid smp_data[*]}]

# acquisition
# one scheduler register broadcast across the die without a pipeline stage
set_input_delay {*}$core_clock -max 6.0 [get_ports {acq_start acq_angle[*]}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {acq_start acq_angle[*]}]

# partial sums
# each runs to or from one top register just above the partition
set_input_delay {*}$core_clock -max 4.0 [get_ports ps_credit]
set_input_delay {*}$core_clock -min 0.0 [get_ports ps_credit]
set_output_delay {*}$core_clock -max 4.0 [get_ports {ps_valid ps_data[*] ps_line_end ps_frame_end}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {ps_valid ps_data[*] ps_line_end ps_frame_end}]

# register ring
# half of the ring period for the hop between nodes
set_input_delay {*}$ring_clock -max 25.0 [get_ports {ring_in[*]}]
set_input_delay {*}$ring_clock -min 0.0 [get_ports {ring_in[*]}]
set_output_delay {*}$ring_clock -max 25.0 [get_ports {ring_out[*]}]
set_output_delay {*}$ring_clock -min 0.0 [get_ports {ring_out[*]}]

# scan chains
# Chains 3:0 shift on clk and chain 4 on ring_clk. Each port has half of its
# clock's period, 20 ns in shift, and the same share in the other modes.
set core_scan [expr {$core_period / 2}]
set ring_scan [expr {$ring_period / 2}]
set_input_delay {*}$core_clock -max $core_scan [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_output_delay {*}$core_clock -max $core_scan [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$ring_clock -max $ring_scan [get_ports {scan_in[4]}]
set_input_delay {*}$ring_clock -min 0.0 [get_ports {scan_in[4]}]
set_output_delay {*}$ring_clock -max $ring_scan [get_ports {scan_out[4]}]
set_output_delay {*}$ring_clock -min 0.0 [get_ports {scan_out[4]}]

# Left free in the flow, scan_en is timed against clk with a tenth of its
# period outside, as at the top, so that its tree is buffered and repaired
# like the shift paths. The crossing bound below then leaves the tree to the
# ring_clk registers most of a core period, where half a period had the
# flow sizing the tree for a path that exists only in shift mode. test_mode
# is static while the clocks run, so it is timed from the clock edge only to
# have its tree buffered.
if {$swb_mode in {flow views}} {
  set_input_delay {*}$core_clock -max [expr {0.1 * $core_period}] [get_ports scan_en]
  set_input_delay {*}$core_clock -min 0.0 [get_ports scan_en]
}
if {$swb_mode eq "flow"} {
  set_input_delay {*}$core_clock 0.0 [get_ports test_mode]
}

# resets
# Both resets are asserted asynchronously and released through a synchronizer
# in their own domain, so they have no clock. The bound of one period of clk
# in the mode keeps the reset tree short enough for the synchronizers and
# for the bypass in test mode, and hold has no meaning for them.
set_max_delay -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}] $core_period
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# clock crossings
# The ring handshakes hold address, data and write flag stable while the
# request passes a two-flop synchronizer, and the read data likewise while
# the acknowledge does. Bounding every crossing to one functional period of
# clk (8.695 ns, in every mode) keeps the held bits settled before the
# synchronized strobe samples them, and hold has no meaning across the
# asynchronous clocks.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] 8.695
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] 8.695
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
