set block [ord::get_db_block]

# The partition's abstract carries no antenna values, and the top's wires
# reach its pins on any layer. Each gate behind an input pin and each driver
# of an output pin therefore gets a diode beside it, which the short local
# route joins on the lowest layers. Without them, partition 0's ring_in
# buffers read antenna ratios up to 392 in the stricter reading of the top's
# GDS, the top's wire down the west margin meeting its driver only on Metal5,
# and a top hold cell on partition 0's ps_data[6] read 432 through the
# partition's Metal2 from its output buffer up to the pin (run top-v1).
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set ::port_diode_count 0

proc place_port_diode {block diode net inst} {
  set box [$inst getBBox]
  set name "port_diode_[incr ::port_diode_count]"
  set inst [odb::dbInst_create $block $diode $name]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$port getName] in $clock_ports || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set drivers {}
  set loads {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      lappend drivers [$term getInst]
    } elseif {[$term isInputSignal]} {
      lappend loads [$term getInst]
    }
  }

  # A diode counts as a load, so a net keeps within the library's fanout
  # limit of 8.
  if {[$port getIoType] eq "INPUT"} {
    foreach inst [lrange $loads 0 [expr {7 - [llength $loads]}]] {
      place_port_diode $block $diode $net $inst
    }
  } elseif {[llength $loads] < 8} {
    foreach inst $drivers {
      place_port_diode $block $diode $net $inst
    }
  }
}
puts "port diodes: $::port_diode_count"

global_connect
detailed_placement
check_placement
