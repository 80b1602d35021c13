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
set port_buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
set port_buffer_count 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {[$port getIoType] ne "OUTPUT" || $net eq "NULL"} {
    continue
  }
  set alone 1
  set from_buffer 0
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set from_buffer [string match sg13g2_*buf_* [[[$term getInst] getMaster] getName]]
    } else {
      set alone 0
    }
  }
  if {$alone && $from_buffer} {
    continue
  }
  # the port keeps its net and name, the driver moves behind the buffer
  set name [regsub -all {[\[\]]} [$port getName] _]
  set box [$port getBBox]
  set buffer [odb::dbInst_create $block $port_buffer_master port_buffer_$name]
  set inner [odb::dbNet_create $block port_buffer_net_$name]
  foreach term [$net getITerms] {
    $term disconnect
    $term connect $inner
  }
  [$buffer findITerm A] connect $inner
  [$buffer findITerm X] connect $net
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  incr port_buffer_count
}
puts "port buffers: $port_buffer_count"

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

# A net shorter than this can't gather enough metal to break the rule for
# the smallest input the partition has, and the diodes of the short nets
# between a partition's pins and the strip above it only crowd the pin field.
set min_length [expr {200 * [$block getDbUnitsPerMicron]}]

proc net_length {net} {
  set xs {}
  set ys {}
  foreach term [$net getITerms] {
    set box [$term getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  foreach term [$net getBTerms] {
    set box [$term getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

foreach part [$block getInsts] {
  if {[[$part getMaster] getName] ne "swb_part"} {
    continue
  }
  foreach term [$part getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [net_length $net] < $min_length} {
      continue
    }

    # partition inputs, beside the pin
    if {[$term isInputSignal]} {
      set box [$term getBBox]
      place_diode $block $diode $net [$box xMin] [$box yMax]
      continue
    }

    # top gates driven by a partition output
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
