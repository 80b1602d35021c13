source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO2_START) 5_route.sdc

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db [ord::get_db]

proc eco_error {message} {
  utl::error FLW 921 "eco2: $message"
}

# the release's extraction, over placement estimates for the new nets
estimate_parasitics -placement
read_spef -corner slow $::env(RESULTS_DIR)/$::env(ECO2_SPEF_STEM)_slow.spef
read_spef -corner fast $::env(RESULTS_DIR)/$::env(ECO2_SPEF_STEM)_fast.spef
puts "eco2: timing of the release top"
report_worst_slack -max
report_worst_slack -min

remove_fillers
if {[env_var_exists_and_non_empty GLOBAL_ROUTE_LAYERS_TCL]} {
  source $::env(GLOBAL_ROUTE_LAYERS_TCL)
}
global_route -start_incremental

array set master_before {}
array set location_before {}
foreach inst [$block getInsts] {
  set master_before([$inst getName]) [[$inst getMaster] getName]
  set location_before([$inst getName]) [$inst getLocation]
}

# cells by kind
proc is_register {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match sg13g2_*dfr* $master] || [string match sg13g2_*dll* $master]
                || [string match sg13g2_*lgcp* $master] || [[$inst getMaster] isBlock]}]
}

proc is_logic {inst} {
  if {[is_register $inst]} {
    return 0
  }
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      return 1
    }
  }
  return 0
}

proc output_nets {inst} {
  set nets {}
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
      lappend nets [$term getNet]
    }
  }
  return $nets
}

proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return NULL
}

proc registers_named {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[regexp $pattern [$inst getName]] && [is_register $inst]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc bit_of {inst} {
  if {![regexp {\[(\d+)\\?\]} [$inst getName] -> bit]} {
    eco_error "no bit index in [$inst getName]"
  }
  return $bit
}

# DEMOD_SHIFT, the output registers of the demodulator, and one register of
# each stage that the shift now goes through
set shift_flops [registers_named {^u_regs\.demod_shift\\?\[\d\\?\]}]
set iq_flops [concat [registers_named {^u_demod\.iq_i\\?\[\d+\\?\]}] [registers_named {^u_demod\.iq_q\\?\[\d+\\?\]}]]
set mix_flops [registers_named {^u_demod\.addend_i\\?\[\d+\\?\]}]
set round_flops [registers_named {^u_demod\.round_i\\?\[\d+\\?\]}]
if {[llength $shift_flops] != 4 || [llength $iq_flops] != 32 || ![llength $mix_flops] || ![llength $round_flops]} {
  eco_error "found [llength $shift_flops] shift, [llength $iq_flops] IQ, [llength $mix_flops] mixer and [llength $round_flops] rounding registers"
}
array set shift_bit {}
foreach flop $shift_flops {
  set shift_bit([[[$flop findITerm Q] getNet] getName]) [bit_of $flop]
}

# logic that depends on DEMOD_SHIFT
array set forward {}
set queue [lmap flop $shift_flops {[$flop findITerm Q] getNet}]
while {[llength $queue]} {
  set queue [lassign $queue net]
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {[$term isInputSignal] && [is_logic $inst] && ![info exists forward([$inst getName])]} {
      set forward([$inst getName]) 1
      lappend queue {*}[output_nets $inst]
    }
  }
}

# logic ahead of the IQ registers
array set backward {}
set queue [lmap flop $iq_flops {[$flop findITerm D] getNet}]
while {[llength $queue]} {
  set queue [lassign $queue net]
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  if {[is_logic $inst] && ![info exists backward([$inst getName])]} {
    set backward([$inst getName]) 1
    foreach term [$inst getITerms] {
      if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
        lappend queue [$term getNet]
      }
    }
  }
}

# The shifter is the logic in both cones. It takes the shift from the new
# rounding-stage register instead. A cell that also serves other logic (the
# addend or the read mux), or that feeds one that must keep its old input,
# is copied, and the copy takes the shifter's loads.
set shifter {}
foreach name [array names forward] {
  if {[info exists backward($name)]} {
    lappend shifter $name
  }
}
set shifter [lsort $shifter]
array set in_shifter {}
foreach name $shifter {
  set in_shifter($name) 1
}
array set iq_pin {}
foreach flop $iq_flops {
  set iq_pin([$flop getName]) 1
}
proc new_load {term} {
  set name [[$term getInst] getName]
  if {[info exists ::in_shifter($name)]} {
    return 1
  }
  return [expr {[info exists ::iq_pin($name)] && [$term getMTerm] ne "NULL" && [[$term getMTerm] getName] eq "D"}]
}

array set keep_old {}
set changed 1
while {$changed} {
  set changed 0
  foreach name $shifter {
    if {[info exists keep_old($name)]} {
      continue
    }
    foreach net [output_nets [$block findInst $name]] {
      foreach term [$net getITerms] {
        if {![$term isInputSignal]} {
          continue
        }
        set load [[$term getInst] getName]
        if {![new_load $term] || [info exists keep_old($load)]} {
          set keep_old($name) 1
          set changed 1
        }
      }
      if {[llength [$net getBTerms]]} {
        set keep_old($name) 1
        set changed 1
      }
    }
  }
}
puts "eco2: [llength $shifter] shifter cells, [array size keep_old] of them copied"

# new registers, scan flops without reset as the release's data registers
proc tie_high {name xy} {
  set tie [odb::dbInst_create $::block [$::db findMaster sg13g2_tiehi] $name]
  set net [odb::dbNet_create $::block ${name}_net]
  [$tie findITerm L_HI] connect $net
  $tie setLocation {*}$xy
  $tie setPlacementStatus PLACED
  lappend ::new_cells $tie
  return $net
}

proc term_xy {term} {
  set box [[$term getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set new_cells {}
set new_flops {}
set flop_master [$db findMaster sg13g2_sdfrbpq_1]
array set stage_flop {}
foreach stage {mix round} reference [list [lindex $mix_flops 0] [lindex $round_flops 0]] {
  for {set bit 0} {$bit < 4} {incr bit} {
    set name "u_demod.${stage}_shift\\\[$bit\\\]\$_DFF_P_"
    set flop [odb::dbInst_create $block $flop_master $name]
    if {$flop eq "NULL"} {
      eco_error "cannot create $name"
    }
    $flop setLocation {*}[term_xy [$reference findITerm CLK]]
    $flop setPlacementStatus PLACED
    [$flop findITerm RESET_B] connect [tie_high "eco2_tie_${stage}_shift_$bit" [term_xy [$reference findITerm CLK]]]
    [$flop findITerm Q] connect [odb::dbNet_create $block "u_demod.${stage}_shift\\\[$bit\\\]"]
    set stage_flop($stage,$bit) $flop
    set clock_of($name) $reference
    lappend new_cells $flop
    lappend new_flops $flop
  }
}

# copies of the shared shifter cells, beside their originals
array set version {}
foreach name $shifter {
  set inst [$block findInst $name]
  if {![info exists keep_old($name)]} {
    set version($name) $inst
    continue
  }
  set copy [odb::dbInst_create $block [$inst getMaster] "eco2_shifter_$name"]
  if {$copy eq "NULL"} {
    eco_error "cannot copy $name"
  }
  $copy setLocation {*}[$inst getLocation]
  $copy setPlacementStatus PLACED
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
      set pin [[$term getMTerm] getName]
      [$copy findITerm $pin] connect [odb::dbNet_create $block "eco2_shifter_[[$term getNet] getName]"]
    }
  }
  set version($name) $copy
  lappend new_cells $copy
}

# the shifter's inputs: DEMOD_SHIFT becomes the rounding stage's shift, and
# a shifter cell's output its own version
proc version_net {net} {
  if {[info exists ::shift_bit([$net getName])]} {
    return [[$::stage_flop(round,$::shift_bit([$net getName])) findITerm Q] getNet]
  }
  set driver [driver_of $net]
  if {$driver ne "NULL" && [info exists ::version([[$driver getInst] getName])]} {
    set inst $::version([[$driver getInst] getName])
    return [[$inst findITerm [[$driver getMTerm] getName]] getNet]
  }
  return $net
}

set left_nets {}
set reconnected_terms {}
set reconnected 0
foreach name $shifter {
  set original [$block findInst $name]
  set inst $version($name)
  foreach term [$original getITerms] {
    if {![$term isInputSignal] || [$term getNet] eq "NULL"} {
      continue
    }
    set net [$term getNet]
    set target [version_net $net]
    set pin [[$term getMTerm] getName]
    if {$inst eq $original} {
      if {$target ne $net} {
        dict set left_nets [$net getName] 1
        $term disconnect
        $term connect $target
        lappend reconnected_terms $term
        incr reconnected
      }
    } else {
      [$inst findITerm $pin] connect $target
    }
  }
}

foreach flop $iq_flops {
  set term [$flop findITerm D]
  set net [$term getNet]
  set target [version_net $net]
  if {$target ne $net} {
    $term disconnect
    $term connect $target
    lappend reconnected_terms $term
    dict set left_nets [$net getName] 1
    incr reconnected
  }
}

# nothing of the shifter may still read DEMOD_SHIFT
foreach name $shifter {
  foreach term [$version($name) getITerms] {
    if {[$term isInputSignal] && [$term getNet] ne "NULL" && [info exists shift_bit([[$term getNet] getName])]} {
      eco_error "$name still reads [[$term getNet] getName]"
    }
  }
}
puts "eco2: $reconnected pins reconnected"

# An IQ SRAM's read data net over the pin's own 0.064 pF in the release's
# extraction takes a buffer beside the pin, which then drives the wire.
set read_data_over {}
sta::redirect_string_begin
report_check_types -max_capacitance -violators
set report [sta::redirect_string_end]
foreach line [split $report "\n"] {
  if {[regexp {^(\S+/A_DOUT\S*)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)$} $line -> name]} {
    lappend read_data_over $name
  }
}
set units [$block getDbUnitsPerMicron]
set split_count 0
foreach name $read_data_over {
  set driver [sta::sta_to_db_pin [get_pins $name]]
  set net [$driver getNet]
  set box [$driver getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_4 \
    -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
    -buffer_name eco2_read_data_[incr split_count]
  dict set left_nets [$net getName] 1
  puts "eco2: $name buffered"
}
puts "eco2: [llength $read_data_over] read data nets over their limit"

# A new load of a buffered signal joins the tree net nearest to it that has
# room under the library's fanout limit of 8. A clock joins a leaf, a net
# that drives flops alone.
proc is_tree_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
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
  set clock [expr {[$net getSigType] eq "CLOCK"}]
  set best ""
  set best_distance 0
  foreach candidate $nets {
    if {[load_count $candidate] >= 8} {
      continue
    }
    set flops 0
    set other 0
    set distance ""
    foreach term [$candidate getITerms] {
      if {[$term isOutputSignal]} {
        lassign [term_xy $term] x y
        set distance [expr {abs($x - [lindex $xy 0]) + abs($y - [lindex $xy 1])}]
        continue
      }
      if {![$term isInputSignal] || [is_tree_buffer [$term getInst]]} {
        continue
      }
      if {[string match sg13g2_*dfr* [[[$term getInst] getMaster] getName]]} {
        incr flops
      } else {
        incr other
      }
    }
    if {$clock && (!$flops || $other)} {
      continue
    }
    if {$distance ne "" && ($best eq "" || $distance < $best_distance)} {
      set best $candidate
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    eco_error "no net of the tree of [$net getName] has room for a load"
  }
  return $best
}

# the gated clock of a stage, from one of its registers up to its clock gate
proc gated_clock {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match sg13g2_*lgcp* $master]} {
      return $net
    }
    if {![string match sg13g2_buf* $master]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  eco_error "no clock gate above [$flop getName]"
}

# data and clocks of the new registers
foreach stage {mix round} reference [list [lindex $mix_flops 0] [lindex $round_flops 0]] {
  set clock_root [gated_clock $reference]
  for {set bit 0} {$bit < 4} {incr bit} {
    set flop $stage_flop($stage,$bit)
    set xy [term_xy [$flop findITerm CLK]]
    [$flop findITerm CLK] connect [join_net $clock_root $xy]
    if {$stage eq "mix"} {
      set source [[[lindex $shift_flops $bit] findITerm Q] getNet]
      if {[bit_of [lindex $shift_flops $bit]] != $bit} {
        eco_error "DEMOD_SHIFT registers out of order"
      }
      [$flop findITerm D] connect [join_net $source $xy]
    } else {
      [$flop findITerm D] connect [[$stage_flop(mix,$bit) findITerm Q] getNet]
    }
  }
}

# scan: the new registers follow the nearest release register of a clk
# chain, the mixer's and then the rounding stage's
set chains {}
set handle [open $::env(ECO2_CHAINS_IN)]
gets $handle
while {[gets $handle line] >= 0} {
  lassign [split $line " "] bit position name
  dict lappend chains $bit $name
}
close $handle

proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 200 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match sg13g2_*lgcp* $master]} {
      set net [[[$driver getInst] findITerm CLK] getNet]
    } elseif {[string match sg13g2_buf* $master]} {
      set net [[[$driver getInst] findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

set scan_en_net [[$block findBTerm scan_en] getNet]
set flops [lmap bit {0 1 2 3} {set stage_flop(mix,$bit)}]
lappend flops {*}[lmap bit {0 1 2 3} {set stage_flop(round,$bit)}]
lassign [term_xy [[lindex $flops 0] findITerm CLK]] x y
set best ""
set best_distance 0
dict for {bit names} $chains {
  set index 0
  foreach name [lrange $names 0 end-1] {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [clock_port $inst] eq "clk"
        && [clock_port [$block findInst [lindex $names [expr {$index + 1}]]]] eq "clk"} {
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
  eco_error "no clk chain for the new registers"
}
lassign $best bit index
set names [dict get $chains $bit]
set next_scan [[$block findInst [lindex $names [expr {$index + 1}]]] findITerm SCD]
set net [$next_scan getNet]
foreach flop $flops {
  if {[clock_port $flop] ne "clk"} {
    eco_error "new register [$flop getName] is not clocked from clk"
  }
  [$flop findITerm SCD] connect $net
  [$flop findITerm SCE] connect [join_net $scan_en_net [term_xy [$flop findITerm SCE]]]
  set net [[$flop findITerm Q] getNet]
}
$next_scan disconnect
$next_scan connect $net
dict set chains $bit [linsert $names [expr {$index + 1}] {*}[lmap flop $flops {$flop getName}]]
puts "eco2: [llength $flops] registers join chain $bit after [lindex $names $index]"

set handle [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $handle "# scan chains, one line a flop from scan_in to scan_out: port bit, position, instance; written by flow/eco2/top_eco.tcl"
dict for {bit names} $chains {
  set position 0
  foreach name $names {
    puts $handle "$bit $position $name"
    incr position
  }
}
close $handle

# the nets that the ECO changes
proc eco_nets {} {
  global block master_before reconnected_terms left_nets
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
  foreach term $reconnected_terms {
    set net [$term getNet]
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

# new cells legalized with the release's cells held, then the ECO's nets
# repaired alone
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
read_spef -corner slow $::env(RESULTS_DIR)/$::env(ECO2_SPEF_STEM)_slow.spef
read_spef -corner fast $::env(RESULTS_DIR)/$::env(ECO2_SPEF_STEM)_fast.spef
report_worst_slack -max
report_worst_slack -min

set kept {}
set changed [eco_nets]
foreach net [$block getNets] {
  if {![dict exists $changed [$net getName]] && ![$net isSpecial] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend kept $net
  }
}
puts "eco2: repairs on [dict size $changed] nets, [llength $kept] release nets kept"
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
  puts "eco2: release cell $name moved"
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
puts "eco2: [llength $new_cells] new cells, [dict size $touched] nets to route again"
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -allow_congestion

set route_args [list -verbose 1 -output_drc $::env(REPORTS_DIR)/5_eco2_drc.rpt]
if {[env_var_exists_and_non_empty OR_SEED]} {
  lappend route_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$route_args
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas -allow_congestion
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/5_eco2_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
if {![design_is_routed]} {
  orfs_write_db $::env(RESULTS_DIR)/5_eco2_unrouted.odb
  eco_error "the design has unrouted nets"
}
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
