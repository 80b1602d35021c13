source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) 5_route.sdc

# constraints of the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

source [file join [file dirname [info script]] eco_names.tcl]
source $::env(NETLIST_EDIT_TCL)
set block [ord::get_db_block]

# Parasitics of the routed database, extracted by eco_extract.tcl, are read
# over placement estimates. The repairs then estimate only the nets that
# they change. With the extracted files alone a new net had no wire at all,
# and a fanout buffer sized on that drove 196 fF at 1 ns (run part-e1,
# attempt 5).
estimate_parasitics -placement
read_spef -corner slow $::env(RESULTS_DIR)/$::env(ECO_SPEF_STEM)_slow.spef
read_spef -corner fast $::env(RESULTS_DIR)/$::env(ECO_SPEF_STEM)_fast.spef
puts "eco: timing as read"
report_worst_slack -max
report_worst_slack -min

# cells and connections before the edits
remove_fillers
array set master_before {}
array set location_before {}
array set net_before {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master_before($name) [[$inst getMaster] getName]
  set location_before($name) [$inst getLocation]
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL"} {
      set net_before($name/[[$term getMTerm] getName]) [$net getName]
    }
  }
}

# The nets, by name, on each cell that is new or resized since the edits
# began (or moved, with moved set), and the nets whose pins changed.
proc changed_nets {block moved} {
  set nets {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set changed [expr {![info exists ::master_before($name)]
      || $::master_before($name) ne [[$inst getMaster] getName]
      || ($moved && $::location_before($name) ne [$inst getLocation])}]
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL"} {
        continue
      }
      set key $name/[[$term getMTerm] getName]
      if {$changed || ![info exists ::net_before($key)] || $::net_before($key) ne [$net getName]} {
        dict set nets [$net getName] $net
      }
    }
  }
  return $nets
}

# the level's own global route settings, where it has them
if {[env_var_exists_and_non_empty GLOBAL_ROUTE_LAYERS_TCL]} {
  source $::env(GLOBAL_ROUTE_LAYERS_TCL)
}
global_route -start_incremental

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

# Input ports that reach their loads without a buffer get one beside the
# pin, since the stitching joins scan inputs after the flow's port buffering.
# It is a buf_8 because the gap pins stand 211 um above the nearest row on
# Metal2, where repair diodes joining on Metal3 never count. A buf_2 left
# scan_in[2] at an antenna ratio of 250.93 against 200 (run part-e2).
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {[$port getIoType] ne "INPUT" || [$port getName] in $clock_ports} {
    continue
  }
  # A delay cell that hold repair put between a port and its buffer serves
  # as the port's buffer in a later round.
  set buffered 0
  foreach term [$net getITerms] {
    set master [[[$term getInst] getMaster] getName]
    if {[string match sg13g2_*buf_* $master] || [string match sg13g2_dlygate* $master]} {
      set buffered 1
    }
  }
  if {!$buffered} {
    set box [$port getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
    puts "eco: port buffer on [$port getName]"
    insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_8 -location [list $x $y] \
      -buffer_name eco_port_[regsub -all {[\[\]]} [$port getName] _]
  }
}

# An output port whose net also feeds logic, or comes straight from a flop,
# gets a buffer of its own beside the pin. The stitching joins a chain's
# last flop to its scan output, and that flop can have functional loads.
foreach port [buffer_output_ports $block eco_port_] {
  puts "eco: port buffer on $port"
}

# A clock net over the Liberty fanout limit of 8 (16 on the root of one of
# the top's gated trees in run top-r3) is split into groups of at most 8
# loads by position, each behind a buf_16.
set clock_master [[ord::get_db] findMaster sg13g2_buf_16]
set split_count 0
foreach net [$block getNets] {
  set driver ""
  set loads {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver $term
    } elseif {[$term isInputSignal]} {
      lappend loads [list [lindex [[$term getInst] getLocation] 0] $term]
    }
  }
  if {$driver eq "" || [llength $loads] <= 8 || ![string match clkbuf_* [[$driver getInst] getName]]} {
    continue
  }
  set loads [lsort -integer -index 0 $loads]
  set groups [expr {([llength $loads] + 7) / 8}]
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  for {set first 0} {$first < [llength $loads]} {incr first $size} {
    set group [lrange $loads $first [expr {$first + $size - 1}]]
    set name eco_clock_split_[incr split_count]
    set buffer [odb::dbInst_create $block $clock_master $name]
    set group_net [odb::dbNet_create $block ${name}_net]
    $group_net setSigType CLOCK
    set xs {}
    set ys {}
    foreach load $group {
      set term [lindex $load 1]
      lassign [[$term getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
      $term disconnect
      $term connect $group_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $group_net
    $buffer setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
      [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    $buffer setPlacementStatus PLACED
  }
  puts "eco: [$net getName] split into $groups groups"
}

# A level can ask for a buffer halfway along each net whose extracted wires
# load its driver beyond the limit. The capacitance repair below reads
# placement estimates on the nets that it visits, and left two repeaters of
# the top at 0.31 pF against 0.30 pF, where placement had estimated 0.14 pF
# (run top-v3).
if {[env_var_exists_and_non_empty ECO_SPLIT_OVER_CAP]} {
  sta::redirect_string_begin
  report_check_types -max_capacitance -violators
  set report [sta::redirect_string_end]
  set over {}
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)$} $line -> name]} {
      lappend over $name
    }
  }
  if {[llength $over] != [sta::max_capacitance_violation_count]} {
    error "eco: [llength $over] of [sta::max_capacitance_violation_count] capacitance violations read"
  }

  set units [$block getDbUnitsPerMicron]
  set split_count 0
  foreach name $over {
    set pins [get_pins -quiet $name]
    if {![llength $pins]} {
      puts "eco: $name is no cell pin and is left to the repair"
      continue
    }
    set driver [sta::sta_to_db_pin $pins]
    set net [$driver getNet]
    set box [$driver getBBox]
    set driver_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set driver_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set xs {}
    set ys {}
    foreach term [$net getITerms] {
      if {[$term isInputSignal]} {
        set box [$term getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
      }
    }
    set x [expr {($driver_x + [tcl::mathop::+ {*}$xs] / [llength $xs]) / 2.0 / $units}]
    set y [expr {($driver_y + [tcl::mathop::+ {*}$ys] / [llength $ys]) / 2.0 / $units}]
    insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_8 -location [list $x $y] \
      -buffer_name eco_split_[incr split_count]
    puts "eco: $name split at ([format %.1f $x], [format %.1f $y])"
  }
}

# The routed wires load some port flops beyond what placement estimated
# (339 fF on a chain's last flop, against 300 fF, in run part-r9). A level
# whose new nets are long can ask for a wider capacitance margin, since
# those nets are estimated from placement.
set design_args [list -slew_margin 10 -cap_margin 10 -match_cell_footprint]
if {[env_var_exists_and_non_empty ECO_CAP_MARGIN]} {
  lset design_args 3 $::env(ECO_CAP_MARGIN)
}
if {[env_var_exists_and_non_empty ECO_SLEW_MARGIN]} {
  lset design_args 1 $::env(ECO_SLEW_MARGIN)
}
repair_design {*}$design_args

# The route of the changed nets takes back some of the repaired slack, since
# those nets are estimated from placement. A level sets its own margin for it.
set setup_margin 0.1
if {[env_var_exists_and_non_empty ECO_SETUP_MARGIN]} {
  set setup_margin $::env(ECO_SETUP_MARGIN)
}
# A level can keep the setup repair off the nets on its hardened blocks'
# pins. At the top, the repair on the paths into the scan lockup latches,
# which read as endpoints at zero slack, stopped with GRT-0703 at a
# partition's pin (run top-r9). Hold repair may still buffer those nets.
set kept_nets {}
if {[env_var_exists_and_non_empty ECO_KEEP_BLOCK_NETS]} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::env(ECO_KEEP_BLOCK_NETS)} {
      continue
    }
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend kept_nets $net
      }
    }
  }
  puts "eco: [llength $kept_nets] nets on block pins kept out of the setup repair"
}

# Setup is repaired wherever the extracted layout reads less than the
# margin, since a path that reads as met here can still miss once the
# changed nets are routed again.
if {[worst_slack -max] < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -match_cell_footprint
}

# A level can ask for a buffer beside each cell whose output slew is over
# ECO_DRIVER_SLEW (ns) on a path that reads less than the setup margin. The
# repair left the last xnor2_1 of the combiner's stage B sum driving 270 um
# at 1.0 ns, sized the cells ahead of it instead, and the extracted layout
# then took 0.24 ns more on that net alone once its neighbours were routed
# again (run top-v1).
if {[env_var_exists_and_non_empty ECO_DRIVER_SLEW]} {
  set drive_count 0
  foreach pin [get_pins -hierarchical */*] {
    if {[get_property $pin direction] ne "output"
        || [get_property $pin slew_max] <= $::env(ECO_DRIVER_SLEW)
        || [get_property $pin slack_max] >= $setup_margin} {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {[[$inst getMaster] isBlock] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"
        || [$net isDoNotTouch] || [llength [$net getBTerms]]} {
      continue
    }
    lassign [$inst getLocation] x y
    set units [$block getDbUnitsPerMicron]
    insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_4 \
      -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
      -buffer_name eco_drive_[incr drive_count]
    puts "eco: buffer beside [get_full_name $pin]"
  }
}

# Setup repair can string new buffers one after another on a side path and
# then read that path as met (52 in a row on the combiner's sum, -0.89 ns at
# sign-off, run top-r4). Where a level sets a limit, longer runs of new
# buffers are taken out again and setup is repaired once more without
# buffering.
proc new_buffer {inst} {
  if {$inst eq "NULL" || [info exists ::master_before([$inst getName])]} {
    return 0
  }
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc next_buffer {inst} {
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  set loads [lmap term [$net getITerms] {
    if {![$term isInputSignal]} continue
    $term getInst
  }]
  if {[llength $loads] != 1 || [llength [$net getBTerms]] || ![new_buffer [lindex $loads 0]]} {
    return NULL
  }
  return [lindex $loads 0]
}

if {[env_var_exists_and_non_empty ECO_BUFFER_CHAIN_LIMIT]} {
  set followers {}
  foreach inst [$block getInsts] {
    if {[new_buffer $inst]} {
      set next [next_buffer $inst]
      if {$next ne "NULL"} {
        dict set followers [$next getName] 1
      }
    }
  }
  set chained {}
  foreach inst [$block getInsts] {
    if {![new_buffer $inst] || [dict exists $followers [$inst getName]]} {
      continue
    }
    set chain [list [$inst getName]]
    for {set next [next_buffer $inst]} {$next ne "NULL"} {set next [next_buffer $next]} {
      lappend chain [$next getName]
    }
    if {[llength $chain] > $::env(ECO_BUFFER_CHAIN_LIMIT)} {
      puts "eco: chain of [llength $chain] new buffers from [lindex $chain 0] taken out"
      lappend chained {*}$chain
    }
  }
  # remove_buffers with no names would strip every buffer, the clock tree too
  if {[llength $chained]} {
    remove_buffers {*}[lmap name $chained {sta::find_instance $name}]
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -match_cell_footprint -skip_buffering
  }
}

foreach net $kept_nets {
  $net setDoNotTouch 0
}

# A level can ask for a buf_4 on each buffer of buf_2 or less that drives a
# macro input over a long net. The top's placement buffers reached IQ SRAM
# data inputs over 460 to 520 um at 0.68 to 0.70 ns of slew against 0.595 ns
# (runs top-r7, top-r9), which the repair left as they were. This comes
# ahead of the hold repair, so that the repair reads the final drivers.
if {[env_var_exists_and_non_empty ECO_MACRO_DRIVER_MIN_LENGTH]} {
  set min_length [expr {$::env(ECO_MACRO_DRIVER_MIN_LENGTH) * [$block getDbUnitsPerMicron]}]
  set strong_master [[ord::get_db] findMaster sg13g2_buf_4]
  set sized 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {![$term isInputSignal] || $net eq "NULL"} {
        continue
      }
      set driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        }
      }
      if {$driver eq "" || [lsearch -exact {sg13g2_buf_1 sg13g2_buf_2} [[$driver getMaster] getName]] < 0} {
        continue
      }
      if {[net_span [$net getITerms]] >= $min_length} {
        $driver swapMaster $strong_master
        incr sized
      }
    }
  }
  puts "eco: $sized macro input drivers sized to buf_4"
}

repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -match_cell_footprint

# A level can ask for a buf_4 beside each output pin of its hardened blocks
# (ECO_DIODE_BLOCKS) ahead of the loads whose input gate is smaller than
# ECO_BLOCK_LOAD_GATE_AREA (um2, from the cell library's LEF). A block's own
# Metal2 line up to its pin counts into that gate's antenna ratio wherever
# the block's buffer and diode join the line only on a higher layer: a hold
# cell (0.109 um2) on partition 0's ps_data[6] read 433.8 against 200 in the
# stricter reading of run top-v4, on 42.7 um2 of the partition's Metal2. It
# comes after the hold repair, which would otherwise put a new delay cell
# back on the pin.
proc input_gate_areas {lefs} {
  set areas {}
  foreach lef $lefs {
    set file [open $lef]
    while {[gets $file line] >= 0} {
      if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
        continue
      }
      if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
        continue
      }
      if {[regexp {^\s*ANTENNAGATEAREA\s+([0-9.]+)} $line -> area]} {
        dict set areas $macro/$pin $area
      }
    }
    close $file
  }
  return $areas
}

if {[env_var_exists_and_non_empty ECO_BLOCK_LOAD_GATE_AREA]} {
  set gate_areas [input_gate_areas $::env(SC_LEF)]
  set load_buffer_count 0
  set units [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::env(ECO_DIODE_BLOCKS)} {
      continue
    }
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {![$term isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set small {}
      foreach load [$net getITerms] {
        set master [[$load getInst] getMaster]
        if {![$load isInputSignal] || [$master isBlock] || [$master getName] eq "sg13g2_antennanp"} {
          continue
        }
        set key [$master getName]/[[$load getMTerm] getName]
        if {![dict exists $gate_areas $key]} {
          error "eco: the cell library gives no input gate area for $key"
        }
        if {[dict get $gate_areas $key] < $::env(ECO_BLOCK_LOAD_GATE_AREA)} {
          lappend small [sta::find_pin [[$load getInst] getName]/[[$load getMTerm] getName]]
        }
      }
      if {![llength $small]} {
        continue
      }
      set box [$term getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
      insert_buffer -net [$net getName] -load_pins $small -buffer_cell sg13g2_buf_4 \
        -location [list $x $y] -buffer_name eco_block_load_[incr load_buffer_count]_
    }
  }
  puts "eco: $load_buffer_count buffers ahead of small gates on block outputs"
}

# Only new and resized cells are legalized. The others are locked, so the
# router keeps their wires.
set new_cells {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists master_before($name)] || $master_before($name) ne [[$inst getMaster] getName]} {
    lappend new_cells $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# New cells beside the top's ports can stand up to 2 mm from a row.
detailed_placement -max_displacement {2000 2000}

# A level can ask for a diode beside each input on a net that the repairs
# changed, placed once the new cells have their rows: on a long net
# (ECO_DIODE_MIN_LENGTH) or on one that a hardened block drives
# (ECO_DIODE_BLOCKS), whose own wire up to its pin counts too. The top's nets
# from the notch to the partitions broke the antenna rule once hold buffers
# split them (26 nets, run top-r4), and the flow's antenna repair left guides
# that the router refused there. A changed net with a port of the level takes
# them too, since a hold cell some way from the pin sees the pin's own metal
# (eleven sample-bus bits and scan_in[3], ratios up to 365, run top-v3).
set diode_nets {}
if {[env_var_exists_and_non_empty ECO_DIODE_MIN_LENGTH]} {
  set min_length [expr {$::env(ECO_DIODE_MIN_LENGTH) * [$block getDbUnitsPerMicron]}]
  set diode_blocks {}
  if {[env_var_exists_and_non_empty ECO_DIODE_BLOCKS]} {
    set diode_blocks $::env(ECO_DIODE_BLOCKS)
  }
  set changed_nets [dict filter [changed_nets $block 0] script {name net} {
    expr {[$net getSigType] eq "SIGNAL"}
  }]
  dict for {name net} $changed_nets {
    set from_block 0
    foreach term [$net getITerms] {
      if {[$term isOutputSignal] && [[[$term getInst] getMaster] getName] in $diode_blocks} {
        set from_block 1
      }
    }
    set span [net_span [concat [$net getITerms] [$net getBTerms]]]
    if {$from_block || [llength [$net getBTerms]] || $span >= $min_length} {
      dict set diode_nets $name $net
    }
  }
  puts "eco: [dict size $diode_nets] of [dict size $changed_nets] changed nets take diodes"
}

if {[dict size $diode_nets]} {
  set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
  set diode_count 0
  dict for {name net} $diode_nets {
    # A diode counts as a load, so a net keeps within the library's fanout
    # limit of 8 (a ring register drove 16 pins in a trial of run top-r7).
    set load_count 0
    foreach term [$net getITerms] {
      if {[$term isInputSignal]} {
        incr load_count
      }
    }
    foreach term [$net getITerms] {
      set inst [$term getInst]
      if {![$term isInputSignal] || [[$inst getMaster] getName] eq "sg13g2_antennanp"} {
        continue
      }
      if {$load_count >= 8} {
        break
      }
      incr load_count
      set box [$term getBBox]
      set diode [odb::dbInst_create $block $diode_master eco_diode_[incr diode_count]]
      $diode setLocation [$box xMin] [$box yMin]
      $diode setPlacementStatus PLACED
      [$diode findITerm A] connect $net
    }
  }
  puts "eco: $diode_count diodes"

  # only the diodes move now
  set held {}
  foreach inst $new_cells {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement -max_displacement {2000 2000}
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Every net on a new, resized or moved cell, or whose pins changed, is
# routed again.
set touched [dict filter [changed_nets $block 1] script {name net} {
  expr {![$net isSpecial]}
}]
puts "eco: [llength $new_cells] new or resized cells, [dict size $touched] nets to route again"
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

global_route -end_incremental -allow_congestion

set route_args [list -verbose 1 -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt]
if {[env_var_exists_and_non_empty OR_SEED]} {
  lappend route_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$route_args

# Rerouted long nets can break the antenna rule again, and so can the small
# gate of a hold cell at the end of a port net (four sample-bus nets at the
# top, run top-r7). The repair routes its diodes with congestion allowed, as
# the route above does. Without that, its guides on the top's congested
# inside corner carried the congestion mark and the router refused them
# (DRT-0352, runs top-v3 and top-e4).
set antenna_rounds 3
if {[env_var_exists_and_non_empty ECO_ANTENNA_ROUNDS]} {
  set antenna_rounds $::env(ECO_ANTENNA_ROUNDS)
}
for {set round 0} {$round < $antenna_rounds && [check_antennas]} {incr round} {
  repair_antennas -allow_congestion
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
