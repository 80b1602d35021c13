proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set repo [file normalize [file join [file dirname [info script]] ..]]
set mode [setting FLAT_MODE func]
set corner [setting FLAT_CORNER slow]
set out [setting FLAT_OUT [file join $repo build flat_timing]]
set ideal [setting FLAT_IDEAL_CLOCKS 0]
set clk_period [setting FLAT_CLK_PERIOD ""]
set min_annotated [setting FLAT_MIN_ANNOTATED 99.0]
set part_results [file join $repo build swb_part flow results ihp-sg13g2 swb_part base]
set top_results [file join $repo build swb flow results ihp-sg13g2 swb base]
set part_netlist [setting FLAT_PART_NETLIST [file join $part_results 6_final.v]]
set top_netlist [setting FLAT_TOP_NETLIST [file join $top_results 6_final.v]]
set part_spef [setting FLAT_PART_SPEF [file join $part_results 6_final.spef]]
set top_spef [setting FLAT_TOP_SPEF [file join $top_results 6_final.spef]]
set sdc [file join $repo constraints swb_$mode.sdc]
set partitions {u_part0 u_part1 u_part2 u_part3}
set section "$mode $corner"
set failures {}

proc say {text} {
  puts "flat: $text"
}

proc fail {reason} {
  lappend ::failures $reason
  say "FAIL $reason"
}

proc finish {} {
  if {[llength $::failures]} {
    say "section $::section FAIL"
    exit 1
  }
  say "section $::section PASS"
  exit 0
}

proc ns {seconds} {
  return [format %.3f [sta::time_sta_ui $seconds]]
}

# runs a command and returns its report text, warnings included
proc captured {command} {
  sta::redirect_string_begin
  set status [catch {uplevel #0 $command} message]
  set text [sta::redirect_string_end]
  if {$status} {
    append text "Error: $message\n"
  }
  return $text
}

proc show_warnings {step text} {
  set lines [regexp -all -inline -line {^(?:Warning|Error).*$} $text]
  if {![llength $lines]} {
    return 0
  }
  say "$step: [llength $lines] warnings or errors, the first:"
  foreach line [lrange $lines 0 4] {
    say "  $line"
  }
  return [llength $lines]
}

say "section $section"

# corner libraries
# The bank is characterized at -55 C only, so its fast view goes with the
# standard cells' -40 C view.
set kit [file join [setting FLOW_HOME /opt/orfs/flow] platforms ihp-sg13g2 lib]
set sram RM_IHPSG13_1P_512x64_c2_bm_bist
switch $corner {
  slow {
    set libraries [list $kit/sg13g2_stdcell_slow_1p08V_125C.lib \
                     $repo/build/lib/${sram}_slow_1p08V_125C.lib]
  }
  fast {
    set libraries [list $kit/sg13g2_stdcell_fast_1p32V_m40C.lib \
                     $repo/build/lib/${sram}_fast_1p32V_m55C.lib]
  }
  default {
    fail "unknown corner $corner"
    finish
  }
}
if {$mode ni {func shift}} {
  fail "unknown mode $mode"
  finish
}

# inputs
foreach file [list $top_netlist $part_netlist $top_spef $part_spef $sdc {*}$libraries] {
  if {![file isfile $file] || ![file readable $file] || [file size $file] == 0} {
    fail "missing input $file"
  }
}
if {[llength $failures]} {
  finish
}
foreach file [list $top_netlist $part_netlist $top_spef $part_spef {*}$libraries] {
  say "input $file"
}
file mkdir $out

# netlists
# The partition's Liberty view is not read, so each u_partN links to its
# netlist, and a missing module is dropped with a warning.
foreach library $libraries {
  show_warnings "read_liberty [file tail $library]" [captured [list read_liberty $library]]
}
read_verilog $part_netlist
read_verilog $top_netlist
set text [captured {link_design -no_black_boxes swb}]
show_warnings link $text
set unresolved [regexp -all {Warning 199:} $text]
if {$unresolved} {
  fail "$unresolved instances of undefined cells were left out of the link"
}
if {![sta::network_is_linked]} {
  fail "swb did not link"
  finish
}
foreach partition $partitions {
  set instance [get_cells -quiet $partition]
  if {![llength $instance] || ![get_property $instance is_hierarchical]} {
    fail "$partition is not linked to the partition netlist"
  }
}
say "link: [sta::network_leaf_instance_count] leaf instances, [sta::network_net_count] nets"

# parasitics
# The top's SPEF is read first. Each partition's port nets are then stitched
# into the top net that owns them, whereas a top net read afterwards would
# clear what was stitched.
set text [captured [list read_spef $top_spef]]
foreach partition $partitions {
  append text [captured [list read_spef -path $partition $part_spef]]
}
show_warnings read_spef $text
set annotation [captured report_parasitic_annotation]
set drivers [expr {[llength [get_pins -hierarchical -filter "direction == output"]] \
                     + [llength [all_inputs]]}]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  fail "report_parasitic_annotation gave no counts"
  finish
}
set annotated [expr {100.0 * ($drivers - $unannotated - $partial) / max($drivers, 1)}]
say [format "parasitics: %d drivers, %d unannotated, %d partially annotated, %.2f%% annotated" \
       $drivers $unannotated $partial $annotated]
if {$annotated < $min_annotated} {
  fail [format "only %.2f%% of drivers annotated, at least %s%% required" $annotated $min_annotated]
}
sta::redirect_file_begin [file join $out ${mode}_${corner}_unannotated.rpt]
report_parasitic_annotation -report_unannotated
sta::redirect_file_end

# constraints
# With the tree built, the SDC's port budgets count from the mean clock
# arrival, which flat is taken over the partitions' registers as well as the
# top's own.
if {!$ideal} {
  set clock_tree_built 1
}
set text [captured [list read_sdc $sdc]]
if {[show_warnings read_sdc $text]} {
  fail "the constraints do not read cleanly"
}
if {$clk_period ne ""} {
  create_clock -name clk -period $clk_period -waveform [list 0 [expr {$clk_period / 2.0}]] [get_ports clk]
  say "clk period overridden to $clk_period ns"
}

# on-chip variation as at sign-off
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# clocks
if {$ideal} {
  say "clocks ideal"
} else {
  set_propagated_clock [all_clocks]
  say "clocks propagated"
}
foreach clock [all_clocks] {
  say "clock [get_name $clock] period [format %.3f [get_property $clock period]] ns"
}
if {[array exists ::clock_arrival::chosen]} {
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $key ,] clock pin
    say "port budgets of $clock count from $pin"
  }
}

# setup and hold
foreach side {max min} check {setup hold} {
  set worst [sta::worst_slack_cmd $side]
  set total [sta::total_negative_slack_cmd $side]
  set violating [sta::endpoint_violation_count $side]
  if {abs($worst) > 1.0} {
    fail "$check: no constrained path"
    continue
  }
  say "$check: WNS [ns $worst] ns, TNS [ns $total] ns, $violating violating endpoints"
  if {$worst < 0.0} {
    fail "$check: negative slack"
  }
  foreach group [sta::path_group_names] {
    if {$group eq "unconstrained"} {
      continue
    }
    foreach path [find_timing_paths -path_delay $side -path_group [list $group] -group_path_count 1] {
      say [format "  %-12s %8.3f  %s -> %s" $group [get_property $path slack] \
             [get_full_name [get_property $path startpoint]] \
             [get_full_name [get_property $path endpoint]]]
    }
  }
  report_checks -path_delay $side -group_path_count 10 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 3 > [file join $out ${mode}_${corner}_$check.rpt]
}

# setup by endpoint cell
# A scan lockup latch that borrows reads 0 at its D pin and hides the rest,
# so the flip-flops' and macros' worst and the latches' paths on to their
# ports are given beside the setup WNS.
proc pin_kind {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  set cell [[$pin instance] liberty_cell]
  if {$cell eq "NULL"} {
    return ""
  }
  if {[get_property $cell is_memory]} {
    return macro
  }
  set roles [lmap arcs [$cell timing_arc_sets] {$arcs role}]
  if {"Latch D to Q" in $roles || "Latch En to Q" in $roles} {
    return latch
  }
  if {"Reg Clk to Q" in $roles} {
    return flip-flop
  }
  if {"setup" in $roles} {
    return "clock gate"
  }
  if {"recovery" ni $roles} {
    return unchecked
  }
  return ""
}

array set by_kind {}
set unknown {}
foreach end [find_timing_paths -path_delay max -group_path_count 100000000 -endpoint_path_count 1] {
  set pin [get_property $end endpoint]
  set start [get_property $end startpoint]
  set kind [pin_kind $pin]

  # The bound on the resets also ends at antenna diodes and at gate inputs
  # that case analysis blocks, pins without a timing check.
  if {$kind eq "" || ($kind eq "unchecked" && ![$end is_path_delay])} {
    lappend unknown [get_full_name $pin]
    continue
  }
  if {$kind in {flip-flop macro}} {
    set kind register
  } elseif {$kind eq "port" && [pin_kind $start] eq "latch"} {
    set kind latch_port
  }
  set slack [get_property $end slack]
  if {![info exists by_kind($kind)] || $slack < [lindex $by_kind($kind) 0]} {
    set by_kind($kind) [list $slack [get_full_name $pin] [get_full_name $start] [$end check_role]]
  }
}
if {[llength $unknown]} {
  fail "[llength $unknown] setup endpoints on no flip-flop, latch, clock gate, macro, port or bounded pin, the first [lindex $unknown 0]"
}
foreach kind {register latch_port} label {"flip-flops and macros" "latch to port"} {
  if {![info exists by_kind($kind)]} {
    fail "no setup path of kind $label"
    continue
  }
  lassign $by_kind($kind) slack pin start role
  say [format "%s: worst setup slack %.3f ns, %s from %s (%s)" $label $slack $pin $start $role]
}

finish
