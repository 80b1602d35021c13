source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEWS_CHECK_ODB)
if {[llength $::env(CORNERS)] != 1} {
  error "the views are checked one corner at a time, CORNERS is $::env(CORNERS)"
}
read_spef $::env(VIEWS_CHECK_SPEF)

# The timing model leaves out port delays, port loads, derates and port
# drivers, so they are skipped while the mode's constraints are read. The
# port delays could not be unset afterwards, since OpenSTA crashes once an
# input delay with a reference pin is deleted.
set skipped {set_driving_cell set_input_delay set_output_delay set_load set_timing_derate}
foreach command $skipped {
  rename ::$command ::views_check_$command
  proc ::$command {args} {}
}
read_sdc $::env(VIEWS_CHECK_SDC)
foreach command $skipped {
  rename ::$command {}
  rename ::views_check_$command ::$command
}
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# an input delay without a clock starts at the default arrival clock's edge,
# as in the model
sta::set_use_default_arrival_clock 1
sta::worst_slack_cmd max
sta::worst_slack_cmd min

set out [open $::env(VIEWS_CHECK_OUT) w]
proc emit {args} {
  puts $::out [join $args \t]
}
proc ns {seconds} {
  format %.6f [expr {$seconds * 1e9}]
}

# {clock edge} of a path's tag, empty for an unclocked path
proc tag_clock {path} {
  if {[regexp {^\S+ \S+ \S+ (\S+) ([v^])} [$path tag] -> clock mark]} {
    return [list $clock [expr {$mark eq "^" ? "rise" : "fall"}]]
  }
  return {}
}

proc clock_ports {clock} {
  lmap pin [[sta::find_clock $clock] sources] {get_full_name $pin}
}

proc edge_time {clock edge} {
  [sta::find_clock $clock] time $edge
}

set ports [lsort [lmap port [get_ports *] {get_full_name $port}]]
foreach port $ports {
  emit port $port [get_property [get_ports $port] direction]
}
foreach clock [all_clocks] {
  set name [get_full_name $clock]
  emit clock $name {*}[clock_ports $name]
}

# clock to output, the latest arrival at the port for each launching edge
foreach port $ports {
  if {[get_property [get_ports $port] direction] ni {output inout}} {
    continue
  }
  set vertex [lindex [[sta::find_pin $port] vertices] end]
  set latest [dict create]
  foreach rf {rise fall} {
    set paths [$vertex path_iterator $rf max]
    while {[$paths has_next]} {
      set path [$paths next]
      set launch [tag_clock $path]
      if {$launch eq ""} {
        continue
      }
      set delay [expr {[$path arrival] - [edge_time {*}$launch]}]
      set key [list {*}$launch $rf]
      if {![dict exists $latest $key] || $delay > [dict get $latest $key]} {
        dict set latest $key $delay
      }
    }
    $paths finish
  }
  dict for {key delay} $latest {
    lassign $key clock edge rf
    foreach clock_port [clock_ports $clock] {
      emit arc $port $clock_port [dict get {rise rising fall falling} $edge]_edge $rf [ns $delay]
    }
  }
}

# clock arrival at every register clock pin, to which the check adds the
# insertion delay of a macro's own tree
foreach pin [all_registers -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  set cell [[[$pin instance] cell] name]
  set cell_pin [get_property $pin lib_pin_name]
  foreach rf {rise fall} {
    foreach side {min max} {
      set arrivals [dict create]
      set paths [$vertex path_iterator $rf $side]
      while {[$paths has_next]} {
        set path [$paths next]
        set launch [tag_clock $path]
        if {$launch eq "" || [lindex $launch 1] ne $rf} {
          continue
        }
        set clock [lindex $launch 0]
        set delay [expr {[$path arrival] - [edge_time $clock $rf]}]
        if {![dict exists $arrivals $clock]
            || ($side eq "max" && $delay > [dict get $arrivals $clock])
            || ($side eq "min" && $delay < [dict get $arrivals $clock])} {
          dict set arrivals $clock $delay
        }
      }
      $paths finish
      dict for {clock delay} $arrivals {
        emit sink $clock $rf $side [ns $delay] $cell $cell_pin
      }
    }
  }
}

# setup and hold of each input, from an arrival at time zero without a
# clock, as the model takes it
set clock_sources [concat {*}[lmap clock [all_clocks] {clock_ports [get_full_name $clock]}]]
foreach port $ports {
  if {[get_property [get_ports $port] direction] ne "input" || $port in $clock_sources} {
    continue
  }
  set_input_delay 0 [get_ports $port]
  set margins [dict create]
  foreach rf {rise fall} {
    set ends [sta::find_timing_paths -${rf}_from [get_ports $port] -path_delay min_max \
      -group_path_count 10000000 -endpoint_path_count 1]
    foreach end $ends {
      set edge [$end target_clk_edge]
      if {[$end is_unconstrained] || $edge eq "NULL"} {
        continue
      }
      set clock [get_full_name [$edge clock]]
      set arrival [$end data_arrival_time]
      set latency [$end target_clk_delay]
      if {[$end min_max] eq "max"} {
        set check setup
        set margin [expr {$arrival - $latency + [$end margin]}]
      } else {
        set check hold
        set margin [expr {$latency - $arrival + [$end margin]}]
      }
      set key [list $clock [$edge transition] $check $rf]
      if {![dict exists $margins $key] || $margin > [dict get $margins $key]} {
        dict set margins $key $margin
      }
    }
  }
  unset_input_delay [get_ports $port]
  dict for {key margin} $margins {
    lassign $key clock edge check rf
    set edge [expr {$edge in {rise ^ rising} ? "rising" : "falling"}]
    foreach clock_port [clock_ports $clock] {
      emit arc $port $clock_port ${check}_$edge $rf [ns $margin]
    }
  }
}
close $out
puts "check_views: timing of [llength $ports] ports written"
