# clk spine balance, once the trees are built
# A partition's registers count as clocked at its pin's arrival plus the mean
# of the view's minimum and maximum clock tree path at the slow corner.

set slow_view ""
foreach file $::env(SLOW_LIB_FILES) {
  if {[string match *swb_part_slow.lib $file]} {
    set slow_view $file
  }
}
if {$slow_view eq ""} {
  utl::error FLW 921 "clock balance: no slow view of swb_part in SLOW_LIB_FILES"
}

# insertion delay of the view
set tree_paths {}
set in_clk 0
set type ""
set rise 0
set file [open $slow_view]
while {[gets $file line] >= 0} {
  if {[regexp {pin\("?([^")]+)"?\)} $line -> name]} {
    set in_clk [expr {$name eq "clk"}]
  } elseif {!$in_clk} {
    continue
  } elseif {[regexp {timing_type\s*:\s*(\w+)} $line -> type]} {
  } elseif {[regexp {cell_rise} $line]} {
    set rise 1
  } elseif {$rise && [regexp {values\("([0-9.]+)"\)} $line -> value]} {
    if {$type in {min_clock_tree_path max_clock_tree_path}} {
      lappend tree_paths $value
    }
    set rise 0
  }
}
close $file
if {[llength $tree_paths] != 2} {
  utl::error FLW 923 "clock balance: clock tree paths of clk not read from $slow_view"
}
set insertion [expr {([lindex $tree_paths 0] + [lindex $tree_paths 1]) / 2}]

# mean arrival of each group of the top's clk registers: the strip above
# each partition with the combiner stages on its tap, and the rest
proc ::spine_group_means {} {
  set sums [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      continue
    }
    set pin [sta::find_pin "[$inst getName]/CLK"]
    set on_clk 0
    foreach clock [get_property $pin clocks] {
      if {[get_property $clock name] eq "clk"} {
        set on_clk 1
      }
    }
    if {!$on_clk} {
      continue
    }
    set group root
    set stage [sink_group $inst]
    if {$stage ne ""} {
      if {$::spine_group_leaf($stage) ne "root"} {
        set group strip_$::spine_group_leaf($stage)
      }
    } elseif {[in_strip $inst]} {
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set best 0
      for {set leaf 1} {$leaf < [llength $::spine_leaf_x]} {incr leaf} {
        if {abs([lindex $::spine_leaf_x $leaf] - $x) < abs([lindex $::spine_leaf_x $best] - $x)} {
          set best $leaf
        }
      }
      set group strip_$best
    }
    dict lappend sums $group [get_property $pin arrival_max_rise]
  }
  set means [dict create]
  dict for {group values} $sums {
    dict set means $group [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  return $means
}

# adds count buffers ahead of a spine buffer
proc ::spine_lengthen {name count} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set input [$inst findITerm A]
  set net [$input getNet]
  set box [$inst getBBox]
  for {set step 0} {$step < $count} {incr step} {
    set net [spine_buffer "clk_spine_delay_[incr ::spine_delay_count]" [$box xMin] [$box yMin] $net]
  }
  $input disconnect
  $input connect $net
}

# Evens out two groups, the difference being first's mean less second's, by
# lengthening the chain ahead of the early group.
proc ::spine_even {difference step first second} {
  if {abs($difference) < $step / 2} {
    return 0
  }
  set count [expr {max(1, round(abs($difference) / $step))}]
  spine_lengthen [expr {$difference > 0 ? $second : $first}] $count
  return $count
}

set ::spine_delay_count 0
for {set round 0} {$round < 8} {incr round} {
  estimate_parasitics -placement
  set step [expr {[get_property [get_pins clk_spine_part_root/X] arrival_max_rise]
                  - [get_property [get_pins clk_spine_part_root/A] arrival_max_rise]}]
  set means [spine_group_means]
  set part_arrival [dict create]
  foreach pair $::spine_partitions {
    lassign $pair name leaf
    dict set part_arrival $leaf [expr {[get_property [get_pins $name/clk] arrival_max_rise] + $insertion}]
  }
  set part_mean [expr {[tcl::mathop::+ {*}[dict values $part_arrival]] / [dict size $part_arrival]}]
  set report [format "clock balance: partitions %.3f ns (insertion %.3f), other registers %.3f ns" \
                $part_mean $insertion [dict get $means root]]
  set added [spine_even [expr {[dict get $means root] - $part_mean}] $step \
               clk_spine_reg_root clk_spine_part_root]
  dict for {leaf arrival} $part_arrival {
    if {[dict exists $means strip_$leaf]} {
      set strip [dict get $means strip_$leaf]
      append report [format ", partition %d %.3f strip %.3f" $leaf $arrival $strip]
      incr added [spine_even [expr {$strip - $arrival}] $step clk_spine_strip_$leaf clk_spine_pin_$leaf]
    }
  }
  puts "$report, $added buffers added"
  if {!$added} {
    break
  }
}
