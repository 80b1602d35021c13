# Database edits shared by the top's pre-route hook and the ECO.

# Half the perimeter of the box around the pins of a list of terms, in
# database units.
proc net_span {terms} {
  set xs {}
  set ys {}
  foreach term $terms {
    set box [$term getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# An output port that no buffer of its own drives, or whose net also feeds
# logic (an antenna diode is no logic), gets a buf_2 beside the pin, named
# PREFIX and the port's name (its
# inner net PREFIX net_ and the port's name). The port keeps its net, whose
# name the netlist gives the port, and the driver and the logic move to the
# net behind the buffer: moved the other way, the old net kept the port's
# name and the netlist drove the port twice. Returns the ports buffered.
proc buffer_output_ports {block prefix} {
  set master [[ord::get_db] findMaster sg13g2_buf_2]
  set buffered {}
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
      } elseif {[[[$term getInst] getMaster] getName] ne "sg13g2_antennanp"} {
        set alone 0
      }
    }
    if {$alone && $from_buffer} {
      continue
    }
    set name [regsub -all {[\[\]]} [$port getName] _]
    set box [$port getBBox]
    set buffer [odb::dbInst_create $block $master $prefix$name]
    set inner [odb::dbNet_create $block ${prefix}net_$name]
    foreach term [$net getITerms] {
      $term disconnect
      $term connect $inner
    }
    [$buffer findITerm A] connect $inner
    [$buffer findITerm X] connect $net
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    lappend buffered [$port getName]
  }
  return $buffered
}
