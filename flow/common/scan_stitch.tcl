# scan chains by placement
# No chain may end on a synchronizer's first stage. With SCAN_PORT_LOCKUP = 1
# (the top) every scan output, the partitions' chains included, leaves
# through a lockup latch clocked by the top's tree, since that is where a
# chain changes clock tree.

namespace eval scan_stitch {
  variable block
  variable serial 0
  variable lockup 0
}

proc scan_stitch::error_out {message} {
  utl::error FLW 900 "scan stitch: $message"
}

# the port whose clock reaches a clock pin, through clock gates and buffers
proc scan_stitch::clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver "NULL"
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_*lgcp* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match sg13g2_buf* $master] || [string match sg13g2_clkbuf* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# the net that an input port's loads hang on, past a port buffer
proc scan_stitch::input_net {name} {
  variable block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error_out "port $name not found"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_port_$name"]
    $bterm connect $net
    return $net
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match sg13g2_buf* [[$inst getMaster] getName]]} {
      set out [[$inst findITerm X] getNet]
      if {$out ne "NULL"} {
        return $out
      }
    }
  }
  return $net
}

# drives an output port from a net: through the port buffer if there is
# one, else directly; the old driver (a tie cell) is left without this load
proc scan_stitch::drive_output {name net} {
  variable block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error_out "port $name not found"
  }
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    foreach term [$old getITerms] {
      if {![$term isOutputSignal]} {
        continue
      }
      set inst [$term getInst]
      if {[string match sg13g2_buf* [[$inst getMaster] getName]]} {
        set input [$inst findITerm A]
        set tied [$input getNet]
        $input disconnect
        $input connect $net
        remove_unloaded_tie $tied
        return
      }
    }
    $bterm disconnect
    remove_unloaded_tie $old
  }
  $bterm connect $net
}

# the tie cell that held a scan output low, once nothing reads it
proc scan_stitch::remove_unloaded_tie {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return
  }
  set terms [$net getITerms]
  if {[llength $terms] != 1} {
    return
  }
  set inst [[lindex $terms 0] getInst]
  if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

proc scan_stitch::new_net {prefix} {
  variable block
  variable serial
  incr serial
  return [odb::dbNet_create $block "${prefix}_$serial"]
}

proc scan_stitch::q_net {flop} {
  set q [$flop findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [new_net scan_q]
    $q connect $net
  }
  return $net
}

proc scan_stitch::center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] \
            [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# serpentine order: columns of the given width, up in even columns and down
# in odd ones
proc scan_stitch::serpentine {flops column} {
  set keyed {}
  foreach flop $flops {
    lassign [center $flop] x y
    set col [expr {$x / $column}]
    set key [expr {$col % 2 ? -$y : $y}]
    lappend keyed [list $col $key $flop]
  }
  # Tcl's lsort is a stable merge sort, so the second sort keeps the first
  # one's order within each column
  set order [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
  return [lmap item $order {lindex $item 2}]
}

# splits flops into n bands of equal count by height, each band in
# serpentine order
proc scan_stitch::split {flops n column} {
  set keyed [lmap flop $flops {list [lindex [center $flop] 1] $flop}]
  set sorted [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
  set total [llength $sorted]
  set chains {}
  for {set i 0} {$i < $n} {incr i} {
    set first [expr {$i * $total / $n}]
    set last [expr {($i + 1) * $total / $n - 1}]
    lappend chains [serpentine [lrange $sorted $first $last] $column]
  }
  return $chains
}

proc scan_stitch::is_sync_first {flop} {
  return [string match *stage1* [$flop getName]]
}

proc scan_stitch::stitch {port_bit flops scan_en_net} {
  variable block
  set db [ord::get_db]
  # the last flop is no synchronizer's first stage
  if {[is_sync_first [lindex $flops end]]} {
    for {set i [expr {[llength $flops] - 2}]} {$i >= 0} {incr i -1} {
      if {![is_sync_first [lindex $flops $i]]} {
        set keep [lindex $flops $i]
        set flops [lreplace $flops $i $i]
        lappend flops $keep
        break
      }
    }
  }
  set net [input_net "scan_in\[$port_bit\]"]
  foreach flop $flops {
    foreach {pin target} [list SCD $net SCE $scan_en_net] {
      set term [$flop findITerm $pin]
      if {[$term getNet] ne "NULL"} {
        $term disconnect
      }
      $term connect $target
    }
    set net [q_net $flop]
  }
  return [list $flops $net]
}

# the chain's tail to its output port, through a lockup latch where the
# level asks for one
proc scan_stitch::finish {port_bit net clock_net} {
  variable block
  variable lockup
  if {!$lockup} {
    drive_output "scan_out\[$port_bit\]" $net
    return
  }
  set db [ord::get_db]
  set latch [odb::dbInst_create $block [$db findMaster sg13g2_dllrq_1] "scan_lockup_$port_bit"]
  set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] "scan_lockup_tie_$port_bit"]
  set pin [[$block findBTerm "scan_out\[$port_bit\]"] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax])}]
  set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax])}]
  foreach inst [list $latch $tie] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  [$latch findITerm D] connect $net
  [$latch findITerm GATE_N] connect $clock_net
  set high [new_net scan_lockup_high]
  [$tie findITerm L_HI] connect $high
  [$latch findITerm RESET_B] connect $high
  set out [new_net scan_out]
  [$latch findITerm Q] connect $out
  drive_output "scan_out\[$port_bit\]" $out
}

# the net that now drives an output port, ahead of its port buffer
proc scan_stitch::output_source {name} {
  variable block
  set net [[$block findBTerm $name] getNet]
  if {$net eq "NULL"} {
    error_out "port $name is not driven"
  }
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set inst [$term getInst]
      if {[string match sg13g2_buf* [[$inst getMaster] getName]]} {
        return [[$inst findITerm A] getNet]
      }
    }
  }
  return $net
}

proc scan_stitch::run {} {
  variable block
  set block [ord::get_db_block]
  set n_clk [expr {[info exists ::env(SCAN_CLK_CHAINS)] ? $::env(SCAN_CLK_CHAINS) : 4}]
  set column_um [expr {[info exists ::env(SCAN_COLUMN_UM)] ? $::env(SCAN_COLUMN_UM) : 30}]
  set column [expr {int($column_um * [$block getDbUnitsPerMicron])}]
  variable lockup
  set lockup [expr {[info exists ::env(SCAN_PORT_LOCKUP)] ? $::env(SCAN_PORT_LOCKUP) : 0}]

  set domains [dict create clk {} ring_clk {}]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_sdf* $master]} {
      if {[string match sg13g2_df* $master] || [string match sg13g2_dl\[hl\]* $master]} {
        error_out "[$inst getName] ($master) is a storage cell without scan"
      }
      continue
    }
    set root [clock_root [$inst findITerm CLK]]
    if {![dict exists $domains $root]} {
      error_out "[$inst getName]: clock pin not traced to clk or ring_clk (got '$root')"
    }
    dict lappend domains $root $inst
  }

  set scan_en_net [input_net scan_en]
  set chains [split [dict get $domains clk] $n_clk $column]
  lappend chains [serpentine [dict get $domains ring_clk] $column]

  set lines {}
  set bit 0
  foreach flops $chains {
    if {![llength $flops]} {
      error_out "chain $bit has no flop"
    }
    lassign [stitch $bit $flops $scan_en_net] flops tail
    set clock [expr {$bit == $n_clk ? "ring_clk" : "clk"}]
    finish $bit $tail [input_net $clock]
    set index 0
    foreach flop $flops {
      lappend lines "$bit $index [$flop getName]"
      incr index
    }
    puts "scan stitch: chain $bit, [llength $flops] flops, ends on [[lindex $flops end] getName]"
    incr bit
  }

  # chains of hardened blocks that pass through this level to its ports
  set chain_count [expr {$n_clk + 1}]
  while {[$block findBTerm "scan_out\[$bit\]"] ne "NULL"} {
    if {$lockup} {
      set clock [expr {$bit % $chain_count == $n_clk ? "ring_clk" : "clk"}]
      finish $bit [output_source "scan_out\[$bit\]"] [input_net $clock]
      puts "scan stitch: chain $bit passes through a lockup latch on $clock"
    }
    incr bit
  }

  set path [expr {[info exists ::env(SCAN_CHAINS_FILE)] ? $::env(SCAN_CHAINS_FILE)
                  : "$::env(RESULTS_DIR)/scan_chains.txt"}]
  set file [open $path w]
  puts $file "# scan chains, one line a flop from scan_in to scan_out: port bit,\
    position, instance; written by flow/common/scan_stitch.tcl"
  foreach line $lines {
    puts $file $line
  }
  close $file
  global_connect
}

scan_stitch::run
