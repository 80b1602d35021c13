source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HANDOFF_ODB)

# One corner is loaded in each session. With several, the fast view takes
# the slow corner's clock-to-output.
if {[llength $::env(CORNERS)] != 1} {
  error "the hand-off Liberty is written one corner at a time, CORNERS is $::env(CORNERS)"
}
set corner $::env(CORNERS)
read_spef $::env(HANDOFF_DIR)/$::env(DESIGN_NAME)_$corner.spef

# The model would count a port driver into every arc from an input, so the
# mode's driving cells are skipped while its constraints are read, and the
# chip's own drivers are timed against the model.
rename ::set_driving_cell ::handoff_set_driving_cell
proc ::set_driving_cell {args} {}
read_sdc $::env(HANDOFF_MODE_SDC)
rename ::set_driving_cell {}
rename ::handoff_set_driving_cell ::set_driving_cell

set_propagated_clock [all_clocks]

# the model keeps the insertion delay but not the source latency
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner $::env(HANDOFF_LIB)

# The model's clock tree paths stop at a partition's clock pin and leave out
# the partition's own tree, so ring_clk's maximum came out 0.42 ns short at
# the slow corner (run top-r10). They are replaced by the clock latency to
# the registers with that tree included, without derates as in the model.
unset_timing_derate
sta::redirect_string_begin
report_clock_latency -include_internal_latency -digits 5
set report [sta::redirect_string_end]
set latencies [dict create]
foreach line [split $report \n] {
  if {[regexp {^Clock (\S+)} $line -> clock]} {
    continue
  }
  if {[regexp {^(rise|fall) -> (rise|fall)} $line -> rf]} {
    continue
  }
  if {[regexp {^\s*(\S+)\s+(\S+)\s+latency$} $line -> early late]} {
    dict set latencies $clock $rf [list $early $late]
  }
}

set handle [open $::env(HANDOFF_LIB)]
set text [read $handle]
close $handle
foreach clock [dict keys $latencies] {
  set port [get_full_name [lindex [[sta::find_clock $clock] sources] 0]]
  set start [string first "pin(\"$port\")" $text]
  set end [string first "\n    \}" $text $start]
  if {$start < 0 || $end < 0} {
    error "no pin $port in $::env(HANDOFF_LIB)"
  }
  set block [string range $text $start [expr {$end - 1}]]
  foreach side {min max} index {0 1} {
    foreach rf {rise fall} {
      set at [string first "timing_type : ${side}_clock_tree_path;" $block]
      if {$at >= 0} {
        set at [string first "cell_$rf\(scalar\)" $block $at]
      }
      set first [expr {[string first "values(\"" $block $at] + 8}]
      set last [expr {[string first "\"" $block $first] - 1}]
      if {$at < 0 || $first < 8 || $last < $first} {
        error "no ${side}_clock_tree_path $rf on $port in $::env(HANDOFF_LIB)"
      }
      set value [lindex [dict get $latencies $clock $rf] $index]
      set block [string replace $block $first $last $value]
    }
  }
  set text [string replace $text $start [expr {$end - 1}] $block]
  puts "handoff: $clock tree path [dict get $latencies $clock]"
}
set handle [open $::env(HANDOFF_LIB) w]
puts -nonewline $handle $text
close $handle
