source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO1_START) 5_route.sdc
package require json

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]

proc eco_error {message} {
  utl::error FLW 901 "eco1: $message"
}

# The database escapes the brackets of names that are not bus bits.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# A new cell or net takes its netlist name with '.' for the hierarchy. The
# release's cells keep the flattened form with '/', which the parasitics
# readers resolve through the release's module hierarchy; a new name with a
# '/' would point into a module instance that the database does not have, and
# its net would lose its parasitics.
array set new_cell_names {}
proc new_name {name} {
  return [db_name [string map {/ .} $name]]
}
proc cell_name {name} {
  if {[info exists ::new_cell_names($name)]} {
    return [new_name $name]
  }
  return [db_name $name]
}

# the release's extraction, over placement estimates for the new nets
estimate_parasitics -placement
read_spef -corner slow $::env(RESULTS_DIR)/$::env(ECO1_SPEF_STEM)_slow.spef
read_spef -corner fast $::env(RESULTS_DIR)/$::env(ECO1_SPEF_STEM)_fast.spef
puts "eco1: timing of the release database"
report_worst_slack -max
report_worst_slack -min

set patch [json::json2dict [read [open $::env(ECO1_PATCH)]]]
remove_fillers

# the router sees every edit from here on as a change
if {[env_var_exists_and_non_empty GLOBAL_ROUTE_LAYERS_TCL]} {
  source $::env(GLOBAL_ROUTE_LAYERS_TCL)
}
global_route -start_incremental

# cells and places of the release, for the counts and the frozen check
array set master_before {}
array set location_before {}
foreach inst [$block getInsts] {
  set master_before([$inst getName]) [[$inst getMaster] getName]
  set location_before([$inst getName]) [$inst getLocation]
}

# cells that the new netlist no longer has
set removed_count 0
foreach name [dict get $patch removed] {
  set inst [$block findInst [db_name $name]]
  if {$inst ne "NULL"} {
    odb::dbInst_destroy $inst
    incr removed_count
  }
}

# Synthesis gives plain flops; every flop of the level is a scan flop.
set scan_masters {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}
set new_cells {}
set new_flops {}
foreach cell [dict get $patch cells] {
  set name [dict get $cell inst]
  set master_name [dict get $cell master]
  if {[dict exists $scan_masters $master_name]} {
    set master_name [dict get $scan_masters $master_name]
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    eco_error "no master $master_name for $name"
  }
  set new_cell_names($name) 1
  set cell_pins([new_name $name]) [dict get $cell pins]
  set inst [odb::dbInst_create $block $master [new_name $name]]
  if {$inst eq "NULL"} {
    eco_error "cannot create $name"
  }
  lappend new_cells $inst
  if {[string match sg13g2_sdfrbpq_* $master_name]} {
    lappend new_flops $inst
    set flop_owner([$inst getName]) [string range $name 0 [expr {[string last / $name] - 1}]]
  }
}

# Each driver is named by instance and pin. A new cell's output gets a net
# of its own. A release driver that the floorplan's buffer removal took out
# is replaced by the driver ahead of it.
array set new_nets {}
proc driver_net {driver} {
  global block patch new_nets
  if {[info exists new_nets($driver)]} {
    return $new_nets($driver)
  }
  if {[string match port:* $driver]} {
    set bterm [$block findBTerm [string range $driver 5 end]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      eco_error "no net on port $driver"
    }
    return [$bterm getNet]
  }
  if {[string match const* $driver]} {
    eco_error "a new cell pin is tied to a constant ($driver), which the ECO does not place"
  }
  set candidates [list $driver]
  if {[dict exists $patch fallbacks $driver]} {
    lappend candidates {*}[dict get $patch fallbacks $driver]
  }
  foreach candidate $candidates {
    set split [string last / $candidate]
    set inst [$block findInst [db_name [string range $candidate 0 [expr {$split - 1}]]]]
    if {$inst eq "NULL"} {
      continue
    }
    set term [$inst findITerm [string range $candidate [expr {$split + 1}] end]]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
      eco_error "driver pin $candidate has no net"
    }
    return [$term getNet]
  }
  eco_error "driver $driver is not in the database"
}

foreach cell [dict get $patch cells] {
  set inst [$block findInst [new_name [dict get $cell inst]]]
  dict for {pin info} [dict get $cell pins] {
    if {[dict exists $info drives]} {
      set net [odb::dbNet_create $block [new_name [dict get $cell inst]/$pin]]
      [$inst findITerm $pin] connect $net
      set new_nets([dict get $cell inst]/$pin) $net
    }
  }
}

# pins of new cells and reconnected release pins, with their drivers
set connections {}
foreach cell [dict get $patch cells] {
  dict for {pin info} [dict get $cell pins] {
    if {[dict exists $info driver]} {
      lappend connections [list [dict get $cell inst] $pin [dict get $info driver]]
    }
  }
}
set reconnected {}
foreach item [dict get $patch reconnect] {
  lappend connections [list [dict get $item inst] [dict get $item pin] [dict get $item driver]]
  lappend reconnected [list [db_name [dict get $item inst]] [dict get $item pin]]
}

# first places: the mean of the pins on release cells that each new cell
# meets, relaxed over the new-to-new connections
proc term_xy {term} {
  set box [[$term getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

array set anchors {}
array set neighbours {}
foreach connection $connections {
  lassign $connection name pin driver
  set name [cell_name $name]
  if {[info exists master_before($name)]} {
    continue
  }
  if {[info exists new_nets($driver)]} {
    set owner [new_name [string range $driver 0 [expr {[string last / $driver] - 1}]]]
    lappend neighbours($name) $owner
    lappend neighbours($owner) $name
    continue
  }
  # clock, reset and broadcast drivers say nothing of where a cell belongs
  set net [driver_net $driver]
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 12} {
    continue
  }
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      lappend anchors($name) [term_xy $term]
    }
  }
}
foreach item [dict get $patch reconnect] {
  set driver [dict get $item driver]
  if {[info exists new_nets($driver)]} {
    set inst [$block findInst [db_name [dict get $item inst]]]
    set owner [new_name [string range $driver 0 [expr {[string last / $driver] - 1}]]]
    lappend anchors($owner) [term_xy [$inst findITerm [dict get $item pin]]]
  }
}

set core [$block getCoreArea]
set centre [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
array set place {}
foreach inst $new_cells {
  set place([$inst getName]) $centre
}
for {set round 0} {$round < 20} {incr round} {
  foreach inst $new_cells {
    set name [$inst getName]
    set points {}
    if {[info exists anchors($name)]} {
      set points $anchors($name)
    }
    if {[info exists neighbours($name)]} {
      foreach other $neighbours($name) {
        lappend points $place($other)
      }
    }
    if {[llength $points]} {
      set xs [lmap point $points {lindex $point 0}]
      set ys [lmap point $points {lindex $point 1}]
      set place($name) [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
        [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
  }
}
# A new gate that drives release logic sits at its release loads, and a new
# register that drives such a gate sits beside it, at twice the library's
# smallest drive. The guard's mute register reaches the fetch units' ready
# logic through one gate. Placed at the mean of all its pins, between the
# delay generator, the fetch unit and the lanes, its net read 155 fF and
# 1.0 ns once routed, and its path into the issue logic missed setup by
# 0.63 ns (run part-eco1-t2), where placement had read it as met.
array set release_loads {}
foreach item [dict get $patch reconnect] {
  set driver [dict get $item driver]
  if {[info exists new_nets($driver)]} {
    set owner [new_name [string range $driver 0 [expr {[string last / $driver] - 1}]]]
    set inst [$block findInst [db_name [dict get $item inst]]]
    lappend release_loads($owner) [term_xy [$inst findITerm [dict get $item pin]]]
    if {![string match sg13g2_sdfrbpq* [[$inst getMaster] getName]]} {
      set feeds_logic($owner) 1
    }
  }
}
set stronger {sg13g2_nor2b_1 sg13g2_nor2b_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2}
array set flop_targets {}
set moved_drivers 0
foreach inst $new_cells {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![info exists release_loads($name)] || ![dict exists $stronger $master]} {
    continue
  }
  set points $release_loads($name)
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set place($name) [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  $inst swapMaster [$db findMaster [dict get $stronger $master]]
  incr moved_drivers
  # A gate whose release loads are registers has the whole cycle, and its
  # register stays with the logic ahead of it.
  if {![info exists feeds_logic($name)]} {
    continue
  }
  dict for {pin info} $cell_pins($name) {
    if {![dict exists $info driver] || ![info exists new_nets([dict get $info driver])]} {
      continue
    }
    set driver [dict get $info driver]
    set source [new_name [string range $driver 0 [expr {[string last / $driver] - 1}]]]
    if {[lsearch -exact [lmap flop $new_flops {$flop getName}] $source] >= 0} {
      lappend flop_targets($source) $place($name)
    }
  }
}
foreach inst $new_flops {
  set name [$inst getName]
  if {![info exists flop_targets($name)]} {
    continue
  }
  set points $flop_targets($name)
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set place($name) [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  $inst swapMaster [$db findMaster [dict get $stronger [[$inst getMaster] getName]]]
}
puts "eco1: $moved_drivers gates placed at their release loads, [array size flop_targets] registers beside them"

foreach inst $new_cells {
  $inst setLocation {*}$place([$inst getName])
  $inst setPlacementStatus PLACED
}

# A driver that feeds a buffer tree (clock, reset, the broadcast controls) is
# joined at the tree net nearest the new load that has room under the
# library's fanout limit of 8, so that the new load keeps the tree's delay
# and the tree keeps its fanout.
proc is_tree_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [string match sg13g2_buf_* $master]
}

proc tree_nets {net} {
  set nets [list $net]
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach term [[lindex $nets $i] getITerms] {
      set inst [$term getInst]
      if {[$term isInputSignal] && [is_tree_buffer $inst]} {
        set out [[$inst findITerm X] getNet]
        if {$out ne "NULL"} {
          lappend nets $out
        }
      }
    }
  }
  return $nets
}

proc load_count {net} {
  set count [llength [$net getBTerms]]
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc join_net {net xy} {
  set nets [tree_nets $net]
  if {[llength $nets] == 1} {
    return $net
  }
  # A clock is joined at a leaf, a net that drives flops alone. The nets
  # above the leaves also drive clock gates, and new flops hung there were
  # clocked 0.5 ns early (run part-eco1-t5).
  set clock [expr {[$net getSigType] eq "CLOCK"}]
  set best ""
  set best_distance 0
  foreach candidate $nets {
    if {[load_count $candidate] >= 8} {
      continue
    }
    if {$clock} {
      set flops 0
      set other 0
      foreach term [$candidate getITerms] {
        if {![$term isInputSignal] || [is_tree_buffer [$term getInst]]} {
          continue
        }
        if {[string match sg13g2_*dfr* [[[$term getInst] getMaster] getName]]} {
          incr flops
        } else {
          incr other
        }
      }
      if {!$flops || $other} {
        continue
      }
    }
    foreach term [$candidate getITerms] {
      if {![$term isInputSignal] || [is_tree_buffer [$term getInst]]} {
        continue
      }
      lassign [term_xy $term] x y
      set distance [expr {abs($x - [lindex $xy 0]) + abs($y - [lindex $xy 1])}]
      if {$best eq "" || $distance < $best_distance} {
        set best $candidate
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    return $net
  }
  return $best
}

# release nets that lose a pin are routed again too
set left_nets {}
set joined_count 0
set shared {}
foreach connection $connections {
  lassign $connection name pin driver
  set inst [$block findInst [cell_name $name]]
  if {$inst eq "NULL"} {
    eco_error "no cell $name in the database"
  }
  set term [$inst findITerm $pin]
  if {$term eq "NULL"} {
    eco_error "no pin $pin on $name"
  }
  if {[$term getNet] ne "NULL"} {
    dict set left_nets [[$term getNet] getName] 1
  }
  set net [driver_net $driver]
  if {[$term getNet] ne "NULL"} {
    $term disconnect
  }
  if {![info exists new_nets($driver)] && [llength [tree_nets $net]] > 1 && [$net getSigType] ne "CLOCK"} {
    dict lappend shared [$net getName] $term
    continue
  }
  if {![info exists new_nets($driver)]} {
    set target [join_net $net [term_xy $term]]
    if {$target ne $net} {
      incr joined_count
    }
    set net $target
  }
  $term connect $net
}

# The new loads of a signal that feeds a buffer tree (issue, the line load,
# head_valid, the reset), four or more, hang on one new buffer beside the tree's root
# driver, whose own wire then carries them. Joined at the tree's leaves, 16
# of them slowed the release's chains of buf_1 by up to 0.3 ns, and the issue
# path to the fetch units' line registers and the delay generators missed
# setup by 0.10 ns (run part-eco1-t4). The buffer's small input keeps the
# root driver's load as it was.
set broadcast_count 0
dict for {name terms} $shared {
  set net [$block findNet $name]
  # a few loads join the tree's nearest leaf with room
  if {[llength $terms] < 4} {
    foreach term $terms {
      $term connect [join_net $net [term_xy $term]]
      incr joined_count
    }
    continue
  }
  set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_4] eco1_broadcast_[incr broadcast_count]]
  set out [odb::dbNet_create $block eco1_broadcast_[set broadcast_count]_net]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $out
  foreach term $terms {
    $term connect $out
  }
  set root_driver ""
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set root_driver $term
    }
  }
  if {$root_driver eq ""} {
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      set root_xy [list [$box xMin] [$box yMin]]
    }
  } else {
    set root_xy [term_xy $root_driver]
  }
  $buffer setLocation {*}$root_xy
  $buffer setPlacementStatus PLACED
  lappend new_cells $buffer
  puts "eco1: [llength $terms] new loads of $name behind [$buffer getName]"
}
puts "eco1: [llength $new_cells] new cells, $removed_count removed, [llength $reconnected] release pins reconnected, $joined_count loads joined at a tree net"

# the nets that the ECO changes: those on new cells, on reconnected pins,
# and those that lost a pin
proc eco_nets {} {
  global block master_before reconnected left_nets
  set nets {}
  foreach inst [$block getInsts] {
    if {[info exists master_before([$inst getName])]
        && $master_before([$inst getName]) eq [[$inst getMaster] getName]} {
      continue
    }
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach item $reconnected {
    lassign $item name pin
    set net [[[$block findInst $name] findITerm $pin] getNet]
    dict set nets [$net getName] $net
  }
  foreach name [dict keys $left_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      dict set nets $name $net
    }
  }
  return $nets
}

# Buffers of the release that the reconnections left without a load go.
set swept 1
set swept_count 0
while {$swept} {
  set swept 0
  foreach inst [$block getInsts] {
    if {![is_tree_buffer $inst] && ![string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
      continue
    }
    # the tree builder's dummy loads have no output net and stay
    set out [$inst findITerm X]
    if {$out eq "NULL" || [$out getNet] eq "NULL"} {
      continue
    }
    set net [$out getNet]
    if {[load_count $net] == 0} {
      puts "eco1: [$inst getName] ([[$inst getMaster] getName]) lost its loads"
      odb::dbNet_destroy $net
      set in [[$inst findITerm A] getNet]
      if {$in ne "NULL"} {
        dict set left_nets [$in getName] 1
      }
      odb::dbInst_destroy $inst
      incr swept_count
      set swept 1
    }
  }
}
puts "eco1: $swept_count release buffers without loads removed"

# scan: each new flop takes the scan enable and joins the clk chain of the
# nearest release flop, right after it
set chain_file $::env(ECO1_CHAINS_IN)
set chains {}
set handle [open $chain_file]
gets $handle
while {[gets $handle line] >= 0} {
  lassign [split $line " "] bit position name
  dict lappend chains $bit $name
}
close $handle

set scan_en_net [driver_net port:scan_en]
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_*lgcp* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[string match sg13g2_buf* $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

set groups {}
foreach flop $new_flops {
  if {[clock_port $flop] ne "clk"} {
    eco_error "new flop [$flop getName] is not clocked from clk"
  }
  # the flops of one new instance go into the chain together
  set owner $flop_owner([$flop getName])
  dict lappend groups $owner $flop
}

set inserted 0
dict for {owner flops} $groups {
  set flops [lsort -command {apply {{a b} {
    expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
  }}} $flops]
  lassign [term_xy [[lindex $flops 0] findITerm CLK]] x y
  set best ""
  set best_distance 0
  dict for {bit names} $chains {
    set index 0
    foreach name [lrange $names 0 end-1] {
      set inst [$block findInst $name]
      if {$inst ne "NULL" && [clock_port $inst] eq "clk"} {
        lassign [term_xy [$inst findITerm CLK]] fx fy
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best [list $bit $index]
          set best_distance $distance
        }
      }
      incr index
    }
  }
  if {$best eq ""} {
    eco_error "no clk chain for $owner"
  }
  lassign $best bit index
  set names [dict get $chains $bit]
  set next [$block findInst [lindex $names [expr {$index + 1}]]]
  set next_scan [$next findITerm SCD]
  set net [$next_scan getNet]
  foreach flop $flops {
    [$flop findITerm SCD] connect $net
    [$flop findITerm SCE] connect [join_net $scan_en_net [term_xy [$flop findITerm SCE]]]
    set net [[$flop findITerm Q] getNet]
  }
  $next_scan disconnect
  $next_scan connect $net
  dict set chains $bit [linsert $names [expr {$index + 1}] {*}[lmap flop $flops {$flop getName}]]
  incr inserted [llength $flops]
  puts "eco1: [llength $flops] flops of $owner join chain $bit after [lindex $names $index]"
}

set handle [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $handle "# scan chains, one line a flop from scan_in to scan_out: port bit, position, instance; written by flow/eco1/part_eco.tcl"
dict for {bit names} $chains {
  set position 0
  foreach name $names {
    puts $handle "$bit $position $name"
    incr position
  }
}
close $handle

# new and changed nets: drivers sized, long nets buffered, hold repaired
set release_insts {}
foreach inst [$block getInsts] {
  if {[info exists master_before([$inst getName])] && [$inst getPlacementStatus] eq "PLACED"} {
    lappend release_insts $inst
  }
}
foreach inst $release_insts {
  $inst setPlacementStatus LOCKED
}
detailed_placement -max_displacement {400 400}
estimate_parasitics -placement
read_spef -corner slow $::env(RESULTS_DIR)/$::env(ECO1_SPEF_STEM)_slow.spef
read_spef -corner fast $::env(RESULTS_DIR)/$::env(ECO1_SPEF_STEM)_fast.spef
report_worst_slack -max
report_worst_slack -min

# The repairs see only the ECO's nets. The release's own nets, which its
# sign-off passed, keep their buffering. The setup repair, which cannot keep
# to such nets (ODB-0372, run part-eco1-t3), is left out: the ECO's
# placement rule above keeps its paths short.
set kept {}
set changed [eco_nets]
foreach net [$block getNets] {
  if {![dict exists $changed [$net getName]] && ![$net isSpecial] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend kept $net
  }
}
puts "eco1: repairs on [dict size $changed] nets, [llength $kept] release nets kept"
repair_design -slew_margin 20 -cap_margin 20 -match_cell_footprint
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -match_cell_footprint
report_worst_slack -max
report_worst_slack -min
foreach net $kept {
  $net setDoNotTouch 0
}
detailed_placement -max_displacement {400 400}
foreach inst $release_insts {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# the ECO's nets, and those of any release cell that moved, are routed again
set touched [eco_nets]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists location_before($name)] || $location_before($name) eq [$inst getLocation]} {
    continue
  }
  puts "eco1: release cell $name moved"
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach name [array names master_before] {
  if {[$block findInst $name] eq "NULL"} {
    puts "eco1: release cell $name removed"
  }
}
puts "eco1: [dict size $touched] nets to route again"

dict for {name net} $touched {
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
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas -allow_congestion
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/5_eco1_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
if {![design_is_routed]} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      puts "eco1: unrouted net [$net getName]"
    }
  }
  orfs_write_db $::env(RESULTS_DIR)/5_eco1_unrouted.odb
  eco_error "the design has unrouted nets"
}
orfs_write_db $::env(RESULTS_DIR)/5_eco1_routed.odb
