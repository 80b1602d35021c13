set block [ord::get_db_block]

source $::env(GLOBAL_ROUTE_LAYERS_TCL)

# The flow's incremental routes take no arguments, so every global route
# here is allowed to finish with a few edges over capacity, which are left
# to the detailed router.
if {[info commands ::global_route_default] eq ""} {
  rename ::global_route ::global_route_default
  proc ::global_route {args} {
    if {"-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    ::global_route_default {*}$args
  }
}

# An output port that no buffer of its own drives, or whose net also feeds
# logic, gets a buffer beside the pin before routing. Made by the ECO on the
# routed top instead, these buffers were database edits that left the
# resizer's parasitics inconsistent (EST-0104, run top-r8).
source $::env(NETLIST_EDIT_TCL)
puts "port buffers: [llength [buffer_output_ports $block port_buffer_]]"

# The partitions' abstracts carry no antenna values, so a top net that ends
# on a partition input, or that a partition output drives into a top gate,
# can break the antenna rule in the GDS while check_antennas passes. Each
# such pin gets a diode beside it before global routing.
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set ::antenna_guard_count 0

proc place_diode {block diode net x y} {
  set name "antenna_guard_[incr ::antenna_guard_count]"
  set inst [odb::dbInst_create $block $diode $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
}

# A top net shorter than this can't gather enough metal to break the rule
# for the smallest input the partition has, and the diodes of the short nets
# between a partition's pins and the strip above it only crowd the pin field.
# The partition protects its own inputs as well.
set min_length [expr {200 * [$block getDbUnitsPerMicron]}]

foreach part [$block getInsts] {
  if {[[$part getMaster] getName] ne "swb_part"} {
    continue
  }
  foreach term [$part getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }

    # partition inputs on long nets, beside the pin
    if {[$term isInputSignal]} {
      if {[net_span [concat [$net getITerms] [$net getBTerms]]] >= $min_length} {
        set box [$term getBBox]
        place_diode $block $diode $net [$box xMin] [$box yMax]
      }
      continue
    }

    # Top gates driven by a partition output get one on every net, since the
    # partition's wire up to its pin counts too. A hold cell beside partition
    # 2's ps_data[13] pin read an antenna ratio of 489 in the stricter deck
    # (run top-r10), joined to its driver only on Metal5.
    foreach load [$net getITerms] {
      if {$load eq $term || ![$load isInputSignal]} {
        continue
      }
      set inst [$load getInst]
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      set box [$inst getBBox]
      place_diode $block $diode $net [$box xMin] [$box yMin]
    }
  }
}
puts "antenna guard: $::antenna_guard_count diodes"

# The diodes and the repair's buffers on the ring nets can land over a
# partition, far from any row (at 1,000 um, 15 repeaters on the ring nets
# were left unplaced in run top-r2). The flow legalizes after each repair at
# global route without arguments, so its legalizer gets that reach here.
if {[info commands ::detailed_placement_default] eq ""} {
  rename ::detailed_placement ::detailed_placement_default
  proc ::detailed_placement {args} {
    if {"-max_displacement" ni $args} {
      lappend args -max_displacement {2000 2000}
    }
    ::detailed_placement_default {*}$args
  }
}
global_connect
detailed_placement
check_placement
