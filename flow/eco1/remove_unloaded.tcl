namespace eval unloaded {
  variable reroute_nets {}
}

# Removes every buffer and inverter whose output net has neither a load pin
# nor a port, with that net, and returns the names of the removed cells.
# The input nets, each of which loses a pin, are left by name in
# unloaded::reroute_nets for the caller to route again. An unloaded net with
# any other driver is reported, and the run stops.
proc unloaded::remove_buffers {} {
  variable reroute_nets
  set block [ord::get_db_block]
  set removed {}
  set inputs [dict create]

  # A removed cell can leave its input net unloaded in turn, so the search
  # is repeated until a pass finds nothing.
  while {1} {
    set found {}
    set faults {}
    foreach net [$block getNets] {
      if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}
          || [llength [$net getBTerms]]} {
        continue
      }
      set drivers {}
      set loads 0
      set diodes 0
      foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
          lappend drivers $term
        } elseif {[[[$term getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
          incr diodes
        } else {
          incr loads
        }
      }
      if {$loads} {
        continue
      }
      set name [$net getName]
      if {[llength $drivers] != 1} {
        lappend faults "net $name has [llength $drivers] drivers and no load"
        continue
      }
      set inst [[lindex $drivers 0] getInst]
      set master [[$inst getMaster] getName]
      set cell [sta::find_liberty_cell $master]
      if {$cell eq "" || $cell eq "NULL"} {
        lappend faults "net $name has no load, and its driver [$inst getName] ($master) has no Liberty cell"
      } elseif {![$cell is_buffer] && ![$cell is_inverter]} {
        lappend faults "net $name has no load and is driven by [$inst getName] ($master), not a buffer or inverter"
      } elseif {$diodes} {
        lappend faults "net $name of [$inst getName] ($master) has only antenna diodes as loads"
      } else {
        lappend found [lindex $drivers 0]
      }
    }

    foreach fault $faults {
      utl::warn FLW 940 "unloaded: $fault"
    }
    if {[llength $faults]} {
      utl::error FLW 941 "unloaded: [llength $faults] unloaded nets not driven by a lone buffer or inverter,\
        [llength $removed] cells removed before they were found"
    }
    if {![llength $found]} {
      break
    }

    foreach driver $found {
      set inst [$driver getInst]
      set output [$driver getNet]
      set input_names {}
      foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || ![$term isInputSignal]} {
          continue
        }
        lappend input_names [$net getName]
        dict set inputs [$net getName] 1
        $term disconnect
      }
      if {![llength $input_names]} {
        set input_names none
      }
      puts "unloaded: removed [$inst getName] ([[$inst getMaster] getName]), input net\
        [join $input_names], output net [$output getName]"
      lappend removed [$inst getName]
      set wire [$output getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      dict unset inputs [$output getName]
      odb::dbNet_destroy $output
      odb::dbInst_destroy $inst
    }
  }

  set reroute_nets [dict keys $inputs]
  puts "unloaded: [llength $removed] cells removed, [llength $reroute_nets] input nets to route again"
  return $removed
}
