source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO1_TIMING_INPUT) 5_route.sdc

# Setup that the routed ECO misses is mended by sizing cells on the failing
# paths up in place: each keeps its lower-left corner, and a wider cell
# takes free sites to its right, where the fill stood. No cell moves, and
# only the sized cells' nets and the wires in their way are routed again.
# The ECO's new wires cost the release's tightest loop, in delay generator
# 7, 88 ps (run part-eco1-t5); the resizer's own sizing stopped with signal
# 11 on this database with its parasitics loaded, and sizing at the same
# width alone found one cell (run part-eco1-t6).
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(RESULTS_DIR)/$::env(ECO1_TIMING_SPEF_STEM)_slow.spef
read_spef -corner fast $::env(RESULTS_DIR)/$::env(ECO1_TIMING_SPEF_STEM)_fast.spef
puts "eco1 timing: as routed"
report_worst_slack -max
report_worst_slack -min
report_tns

proc timing_error {message} {
  utl::error FLW 905 "eco1 timing: $message"
}

set db [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
# The aim on the ECO's own extraction, above sign-off's bar of 0, leaves
# room for the sized cells' new wires and for the neighbours that the router
# moves; the ECO's extraction and sign-off's read the same route within a few
# picoseconds (run part-eco1-t5: -0.05 and -0.053 ns).
set target 0.05
if {[env_var_exists_and_non_empty ECO1_TIMING_TARGET]} {
  set target $::env(ECO1_TIMING_TARGET)
}
set hold_floor $::env(HOLD_SLACK_MARGIN)
set max_rounds 12

remove_fillers

# The library's drives of one function, weakest first. Clock tree cells,
# clock gates and registers are not sized: the frozen clock tree holds them.
array set drives {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {[regexp {^(sg13g2_[a-z0-9]+)_(\d+)$} $name -> stem drive]} {
      lappend drives($stem) $drive
    }
  }
}
foreach stem [array names drives] {
  set drives($stem) [lsort -integer $drives($stem)]
}
proc stronger_master {name} {
  global drives
  if {![regexp {^(sg13g2_[a-z0-9]+)_(\d+)$} $name -> stem drive]} {
    return ""
  }
  if {[regexp {dfr|dll|dlh|lgcp|sdf|dlygate|antenna|fill|decap|tie} $stem]} {
    return ""
  }
  set index [lsearch -exact $drives($stem) $drive]
  if {$index < 0 || $index + 1 >= [llength $drives($stem)]} {
    return ""
  }
  return ${stem}_[lindex $drives($stem) [expr {$index + 1}]]
}

# occupied spans of each row, and the boxes that no cell may enter
array set row_spans {}
set hard_boxes {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
      lappend hard_boxes [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
        [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
    } else {
      lappend hard_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    continue
  }
  lappend row_spans([$box yMin]) [list [$box xMin] [$box xMax] [$inst getName]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend hard_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
array set row_end {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_end([$box yMin]) [list [$box xMin] [$box xMax]]
}

proc has_room {inst width} {
  global row_spans hard_boxes row_end
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [expr {$x0 + $width}]
  set y1 [$box yMax]
  if {![info exists row_end($y0)] || $x1 > [lindex $row_end($y0) 1]} {
    return 0
  }
  foreach span $row_spans($y0) {
    lassign $span a b name
    if {$name ne [$inst getName] && $a < $x1 && $b > $x0} {
      return 0
    }
  }
  foreach hard $hard_boxes {
    lassign $hard a b c d
    if {$a < $x1 && $c > $x0 && $b < $y1 && $d > $y0} {
      return 0
    }
  }
  return 1
}

# OpenSTA's worst slack is in seconds
proc worst_setup {} {
  return [expr {[sta::worst_slack_cmd max] * 1e9}]
}
proc worst_hold {} {
  return [expr {[sta::worst_slack_cmd min] * 1e9}]
}

proc endpoint_slack {pin} {
  return [get_property $pin slack_max]
}

set sized {}
array set size_before {}
for {set round 0} {$round < $max_rounds} {incr round} {
  set paths [find_timing_paths -path_delay max -group_path_count 400 -endpoint_path_count 1 -slack_max $target -sort_by_slack]
  if {![llength $paths]} {
    break
  }
  set count [llength $sized]
  # The paths are read out first: a path found before an edit is not valid
  # after it.
  set work {}
  foreach path $paths {
    set outputs {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output"} {
        lappend outputs [get_full_name $pin]
      }
    }
    lappend work [list [get_full_name [get_property $path endpoint]] $outputs]
  }
  foreach item $work {
    lassign $item endpoint_name outputs
    set endpoint [get_pins $endpoint_name]
    foreach pin_name $outputs {
      set pin [get_pins $pin_name]
      set cell [get_cells -of_objects $pin]
      set inst [sta::sta_to_db_inst $cell]
      if {[$inst isDoNotTouch] || [[$inst getMaster] isBlock]} {
        continue
      }
      set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
      if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} {
        continue
      }
      set old [[$inst getMaster] getName]
      set new [stronger_master $old]
      if {$new eq ""} {
        continue
      }
      set master [$db findMaster $new]
      if {![has_room $inst [$master getWidth]]} {
        puts "eco1 timing: no room to size [$inst getName] to $new"
        continue
      }
      set before [endpoint_slack $endpoint]
      set worst_before [worst_setup]
      set box [$inst getBBox]
      set x0 [$box xMin]
      set y0 [$box yMin]
      replace_cell [get_full_name $cell] $new
      set box [$inst getBBox]
      if {[$box xMin] != $x0 || [$box yMin] != $y0} {
        $inst setLocation $x0 $y0
      }
      set after [endpoint_slack $endpoint]
      set worst_after [worst_setup]
      # a size that does not help this endpoint, or costs the worst path,
      # is undone
      if {$after <= $before + 0.001 || $worst_after < $worst_before - 0.0005} {
        replace_cell [get_full_name $cell] $old
        set box [$inst getBBox]
        if {[$box xMin] != $x0 || [$box yMin] != $y0} {
          $inst setLocation $x0 $y0
        }
        continue
      }
      if {![info exists size_before([$inst getName])]} {
        set size_before([$inst getName]) $old
        lappend sized $inst
      }
      set box [$inst getBBox]
      lappend row_spans([$box yMin]) [list [$box xMin] [$box xMax] [$inst getName]]
      puts [format "eco1 timing: %s %s -> %s, endpoint %.3f -> %.3f ns" [$inst getName] $old $new $before $after]
    }
  }
  puts [format "eco1 timing: round %d, %d cells sized, worst setup %.3f ns" $round [llength $sized] [worst_setup]]
  if {[llength $sized] == $count} {
    break
  }
}
puts "eco1 timing: [llength $sized] cells sized in place"
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 3 -fields {cap slew fanout} -digits 3
if {[worst_hold] < $hold_floor} {
  puts [format "eco1 timing: hold %.3f ns, under the flow's margin after sizing" [worst_hold]]
}

set handle [open $::env(RESULTS_DIR)/eco1_sized.txt w]
puts $handle "# cells sized in place after the ECO's route: instance, cell before, cell after; written by flow/eco1/part_timing.tcl"
foreach inst $sized {
  puts $handle "[$inst getName] $size_before([$inst getName]) [[$inst getMaster] getName]"
}
close $handle

if {[env_var_exists_and_non_empty ECO1_TIMING_DRY]} {
  exit
}

# the sized cells' nets are routed again
if {[env_var_exists_and_non_empty GLOBAL_ROUTE_LAYERS_TCL]} {
  source $::env(GLOBAL_ROUTE_LAYERS_TCL)
}
global_route -start_incremental
set touched {}
foreach inst $sized {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
puts "eco1 timing: [dict size $touched] nets to route again"
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -allow_congestion
set route_args [list -verbose 1 -output_drc $::env(REPORTS_DIR)/5_eco1_timing_drc.rpt]
if {[env_var_exists_and_non_empty OR_SEED]} {
  lappend route_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$route_args
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas -allow_congestion
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/5_eco1_timing_antennas.log
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
if {![design_is_routed]} {
  timing_error "the design has unrouted nets"
}
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO1_TIMING_OUTPUT)
