proc say {text} {
  puts "spread: $text"
}

proc fail {reason} {
  say "FAIL $reason"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
  return $::env($name)
}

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
  set lines [regexp -all -inline -line {^(?:\[?Warning|\[?WARNING|\[?Error|\[?ERROR).*$} $text]
  if {[llength $lines]} {
    say "$step: [llength $lines] warnings or errors, the first:"
    foreach line [lrange $lines 0 4] {
      say "  $line"
    }
  }
  return [llength $lines]
}

# The partition's SPEF divides its names with '|', since the database's
# flattened net names hold '/'. The database is read with that divider as at
# sign-off, whereas the linked netlists take the SPEF as it stands.
proc read_parasitics {file} {
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $file] 1]
  sta::set_path_divider $divider
  set text [captured [list read_spef $file]]
  sta::set_path_divider /
  return $text
}

proc ns {seconds} {
  return [format %.6f [expr {$seconds * 1e9}]]
}

# The SDC runs at global level and sets names of its own (level among
# them), so the session's settings are kept in the array run.
set run(repo) [file normalize [file join [file dirname [info script]] ..]]
set run(level) [setting SPREAD_LEVEL]
set run(corner) [setting SPREAD_CORNER]
set run(mode) [setting SPREAD_MODE]
set run(out) [setting SPREAD_OUT]
set run(libraries) [setting SPREAD_LIBERTY]
set run(section) "$run(level) $run(corner)"
say "section $run(section)"

# inputs
switch $run(level) {
  swb_part - swb {
    set run(odb) [setting SPREAD_ODB]
    set run(spef) [setting SPREAD_SPEF]
    set inputs [list $run(odb) $run(spef)]
    set run(sdc) [file join $run(repo) constraints $run(level)_$run(mode).sdc]
  }
  flat {
    set run(top_netlist) [setting SPREAD_TOP_NETLIST]
    set run(part_netlist) [setting SPREAD_PART_NETLIST]
    set run(top_spef) [setting SPREAD_TOP_SPEF]
    set run(part_spef) [setting SPREAD_PART_SPEF]
    set inputs [list $run(top_netlist) $run(part_netlist) $run(top_spef) $run(part_spef)]
    set run(sdc) [file join $run(repo) constraints swb_$run(mode).sdc]
  }
  default {
    fail "unknown level $run(level)"
  }
}
foreach file [concat $inputs $run(libraries) [list $run(sdc)]] {
  if {![file isfile $file] || ![file readable $file] || [file size $file] == 0} {
    fail "missing input $file"
  }
  say "input $file"
}

# design
foreach library $run(libraries) {
  show_warnings "read_liberty [file tail $library]" [captured [list read_liberty $library]]
}
if {$run(level) eq "flat"} {
  read_verilog $run(part_netlist)
  read_verilog $run(top_netlist)
  set text [captured {link_design -no_black_boxes swb}]
  show_warnings link $text
  if {[regexp {Warning 199:} $text] || ![sta::network_is_linked]} {
    fail "swb did not link with every cell"
  }
  foreach partition {u_part0 u_part1 u_part2 u_part3} {
    set instance [get_cells -quiet $partition]
    if {![llength $instance] || ![get_property $instance is_hierarchical]} {
      fail "$partition is not linked to the partition netlist"
    }
  }
  set text [captured [list read_spef $run(top_spef)]]
  foreach partition {u_part0 u_part1 u_part2 u_part3} {
    append text [captured [list read_spef -path $partition $run(part_spef)]]
  }
} else {
  read_db $run(odb)
  set text [read_parasitics $run(spef)]
}
if {[show_warnings read_spef $text]} {
  fail "the parasitics do not read cleanly"
}
say "design: [sta::network_leaf_instance_count] leaf instances"

# constraints
set clock_tree_built 1
set text [captured [list read_sdc $run(sdc)]]
if {[show_warnings read_sdc $text]} {
  fail "the constraints do not read cleanly"
}
set_propagated_clock [all_clocks]
foreach clock [all_clocks] {
  say "clock [get_name $clock] period [format %.3f [get_property $clock period]] ns"
}

# Once the SDC has asked for a clock arrival, the timer keeps each net's
# reduced model, which a later load would not reach. The parasitics are read
# once more, as at sign-off.
if {$run(level) ne "flat"} {
  read_parasitics $run(spef)
}
sta::worst_slack_cmd max

# clock pins
set rows [open [file join $run(out) $run(level)_$run(corner)_pins.tsv] w]
puts $rows [join {pin clock kind edge early_rise late_rise early_fall late_fall slew} \t]
set registers 0
set macros 0
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set instance [$pin instance]
  set cell [$instance liberty_cell]
  set kind register
  if {[get_property $cell is_memory]} {
    set kind macro
  } elseif {$run(level) ne "flat" && [[[sta::sta_to_db_inst $instance] getMaster] isBlock]} {
    set kind macro
  }

  # active edge from the cell's clock-to-output arcs
  set vertex [lindex [$pin vertices] 0]
  set active {}
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] in {"Reg Clk to Q" "Latch En to Q"}} {
      foreach arc [$edge timing_arcs] {
        lappend active [string map {^ rise v fall} [$arc from_edge_name]]
      }
    }
  }
  $edges finish
  set active [lsort -unique $active]
  if {[llength $active] != 1} {
    fail "$name: [llength $active] active clock edges"
  }

  # latency of each clock edge, early and late
  array unset found
  foreach side {min max} {
    foreach pin_edge {rise fall} {
      set paths [$vertex path_iterator $pin_edge $side]
      while {[$paths has_next]} {
        set path [$paths next]
        set start [$path start_path]
        set clocks [get_property [$start pin] clocks]
        if {[llength $clocks] != 1} {
          fail "$name: the clock path starts at [get_full_name [$start pin]] with [llength $clocks] clocks"
        }
        set clock [get_name $clocks]
        set time [expr {[$path arrival] - [$clocks time [string map {^ rise v fall} [$start edge]]]}]
        set key $clock,$side,$pin_edge
        if {![info exists found($key)]} {
          set found($key) $time
        } elseif {$side eq "min"} {
          set found($key) [expr {min($found($key), $time)}]
        } else {
          set found($key) [expr {max($found($key), $time)}]
        }
      }
      $paths finish
    }
  }
  set clocks [lsort -unique [lmap key [array names found] {lindex [split $key ,] 0}]]
  if {![llength $clocks]} {
    fail "$name: no clock reaches the pin"
  }
  set slew [expr {max([$vertex slew rise max], [$vertex slew fall max])}]
  foreach clock $clocks {
    set times {}
    foreach pin_edge {rise fall} {
      foreach side {min max} {
        if {![info exists found($clock,$side,$pin_edge)]} {
          fail "$name: no $side $pin_edge arrival of $clock"
        }
        lappend times [ns $found($clock,$side,$pin_edge)]
      }
    }
    puts $rows [join [list $name $clock $kind $active {*}$times [ns $slew]] \t]
  }
  incr ${kind}s
}
puts $rows end
close $rows
say "clock pins: $registers registers, $macros macros"

# timer's own reports
set report [file join $run(out) $run(level)_$run(corner)_clocks.rpt]
set text [captured {report_clock_latency -digits 6}]
append text [captured {report_clock_skew -setup -digits 6}]
append text [captured {report_clock_skew -hold -digits 6}]
set stream [open $report w]
puts -nonewline $stream $text
close $stream
if {[regexp -line {^\[?(Error|ERROR)} $text]} {
  fail "the clock reports gave errors"
}

say "section $run(section) PASS"
exit 0
