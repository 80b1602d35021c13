# clk spine along the strip
# A buf_16 trunk from the port to the die's centre, then a binary tree to the
# four partitions, each leaf also clocking a tap for the strip above it. The
# tree builder builds below the taps and the register root.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::spine_master [[ord::get_db] findMaster sg13g2_buf_16]
set ::spine_pitch [expr {round($::env(CLOCK_SPINE_PITCH) * $dbu)}]

proc ::spine_buffer {name x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $::spine_master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block "${name}_clk"]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  return $output
}

# root net, past the port buffer
set root [[$block findBTerm clk] getNet]
set root_loads [$root getITerms]
if {[llength $root_loads] == 1
    && [string match sg13g2_buf* [[[[lindex $root_loads 0] getInst] getMaster] getName]]} {
  set root [[[lindex $root_loads 0] getInst] findITerm X] getNet]
}

# partitions and strip
set parts {}
set strip_y 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "swb_part"} {
    lappend parts $inst
    set strip_y [expr {max($strip_y, [[$inst getBBox] yMax])}]
  }
}
if {[llength $parts] != 4} {
  utl::error FLW 920 "clock spine: [llength $parts] partitions found, 4 expected"
}
set spine_y [expr {$strip_y + round(40 * $dbu)}]
set core [$block getCoreArea]

# sinks, taken off the root before it is re-driven
set sinks {}
foreach term [$root getITerms] {
  if {[$term isOutputSignal]} {
    continue
  }
  lappend sinks $term
}
foreach term $sinks {
  $term disconnect
}

# buffers along a horizontal run, at most one pitch apart, the last at x1
proc ::spine_run {net x0 x1 y prefix} {
  set hops [expr {max(1, int(ceil(abs($x1 - $x0) / double($::spine_pitch))))}]
  for {set hop 1} {$hop <= $hops} {incr hop} {
    set x [expr {$x0 + ($x1 - $x0) * $hop / $hops}]
    set net [spine_buffer "${prefix}_[incr ::spine_serial]" $x $y $net]
  }
  return $net
}

# binary tree over the span lo..hi, driven from x; returns its leaves as
# pairs of x and net
proc ::spine_tree {net x lo hi y depth prefix} {
  set centre [expr {($lo + $hi) / 2}]
  set net [spine_run $net $x $centre $y $prefix]
  if {$depth == 0} {
    return [list [list $centre $net]]
  }
  return [concat [spine_tree $net $centre $lo $centre $y [expr {$depth - 1}] $prefix] \
            [spine_tree $net $centre $centre $hi $y [expr {$depth - 1}] $prefix]]
}

# trunk from the clock port along the strip to the die's centre
set ::spine_serial 0
set die [$block getDieArea]
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
set port_box [[$block findBTerm clk] getBBox]
set trunk [spine_run $root [expr {max([$port_box xMin], [$core xMin])}] $centre $spine_y clk_trunk]

# root delay chains, one buffer each to start with; the balance adds more
set ::spine_partition_root [spine_buffer clk_spine_part_root $centre $spine_y $trunk]
set ::spine_register_root [spine_buffer clk_spine_reg_root $centre [expr {$spine_y + round(10 * $dbu)}] $trunk]

# A tree of two levels puts its four leaves at the partitions' centres. Each
# leaf drives its partition's pin and a tap for the strip above the
# partition, each through a buffer that the balance can lengthen. The top's
# other sinks stay on one net behind the register root, so that the tree
# builder balances them against each other.
set part_leaves [spine_tree $::spine_partition_root $centre [$die xMin] [$die xMax] $spine_y 2 clk_spine_part]
set ::spine_strip_top [expr {$strip_y + round(100 * $dbu)}]
set pin_nets {}
set strip_nets {}
set ::spine_leaf_x [lmap leaf $part_leaves {lindex $leaf 0}]
set ::spine_tap_nets [list [$::spine_register_root getName]]
set index 0
foreach leaf $part_leaves {
  lassign $leaf x net
  lappend pin_nets [list $x [spine_buffer clk_spine_pin_$index $x $spine_y $net]]
  set tap [spine_buffer clk_spine_strip_$index $x [expr {$spine_y + round(20 * $dbu)}] $net]
  lappend strip_nets [list $x $tap]
  lappend ::spine_tap_nets [$tap getName]
  incr index
}

proc ::nearest_leaf {leaves x} {
  set best ""
  foreach leaf $leaves {
    if {$best eq "" || abs([lindex $leaf 0] - $x) < abs([lindex $best 0] - $x)} {
      set best $leaf
    }
  }
  return [lindex $best 1]
}

# strip registers are those below the strip's top edge
proc ::in_strip {inst} {
  set box [$inst getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2 < $::spine_strip_top}]
}

# A stage of the combiner lies between two partitions' taps, and its short
# paths from the FIFO entries to the head registers must not cross from one
# tap's tree to another's. Each stage therefore goes whole to the tap nearest
# its mean, or to the register root if most of it lies outside the strip.
proc ::sink_group {inst} {
  if {[regexp {^u_combine\.u_stage_[abc]} [$inst getName] group]} {
    return $group
  }
  return ""
}

array set group_x {}
array set ::spine_group_leaf {}
array set group_strip {}
array set group_count {}
foreach term $sinks {
  set inst [$term getInst]
  set group [sink_group $inst]
  if {$group eq ""} {
    continue
  }
  set box [$inst getBBox]
  lappend group_x($group) [expr {([$box xMin] + [$box xMax]) / 2}]
  incr group_count($group)
  if {![info exists group_strip($group)]} {
    set group_strip($group) 0
  }
  incr group_strip($group) [in_strip $inst]
}
array set group_net {}
foreach group [array names group_count] {
  if {2 * $group_strip($group) > $group_count($group)} {
    set mean [expr {[tcl::mathop::+ {*}$group_x($group)] / double($group_count($group))}]
    set group_net($group) [nearest_leaf $strip_nets $mean]
    regexp {clk_spine_strip_(\d+)} [$group_net($group) getName] -> leaf
    set ::spine_group_leaf($group) $leaf
  } else {
    set group_net($group) $::spine_register_root
    set ::spine_group_leaf($group) root
  }
  puts "clock spine: $group_count($group) sinks of $group on [$group_net($group) getName]"
}

# partitions on their leaves, strip sinks on their partition's tap, the rest
# on the register root
set ::spine_partitions {}
set strip_count 0
foreach term $sinks {
  set inst [$term getInst]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set group [sink_group $inst]
  if {[[$inst getMaster] getName] eq "swb_part"} {
    set pin [$term getBBox]
    set net [nearest_leaf $pin_nets [expr {([$pin xMin] + [$pin xMax]) / 2}]]
    $term connect $net
    regexp {clk_spine_pin_(\d+)} [$net getName] -> leaf
    lappend ::spine_partitions [list [$inst getName] $leaf]
  } elseif {$group ne ""} {
    $term connect $group_net($group)
    if {$group_net($group) ne $::spine_register_root} {
      incr strip_count
    }
  } elseif {[in_strip $inst]} {
    $term connect [nearest_leaf $strip_nets $x]
    incr strip_count
  } else {
    $term connect $::spine_register_root
  }
}
puts "clock spine: [llength $part_leaves] partition leaves, [llength $sinks] sinks moved,\
  $strip_count of them to the strip taps, $::spine_serial buffers in the trunk and tree"

# The tree builder builds only the listed nets: the register root, the
# strip taps, every gated clock below them and the ring clock. The spines stay as placed. It
# splits the list at spaces, so the names go in as one plain string.
set cts_nets $::spine_tap_nets
foreach inst [$block getInsts] {
  if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
    lappend cts_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
set ring_root [[$block findBTerm ring_clk] getNet]
set ring_loads [$ring_root getITerms]
if {[llength $ring_loads] == 1
    && [string match sg13g2_buf* [[[[lindex $ring_loads 0] getInst] getMaster] getName]]} {
  set ring_root [[[lindex $ring_loads 0] getInst] findITerm X] getNet]
}
lappend cts_nets [$ring_root getName]
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -clk_nets [join $cts_nets " "]]
