source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# the hand-off netlist as an integrator reads it, without the database
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_verilog $::env(VIEWS_CHECK_NETLIST)
link_design $::env(DESIGN_NAME)

# Drivers that reach no load (the tree builder's dummy loads, an unused
# spine tap) have no wire, and only the others count.
proc loaded {name} {
  set pins [get_pins -quiet $name]
  if {![llength $pins]} {
    return 1
  }
  set net [get_nets -quiet -of_objects $pins]
  if {![llength $net]} {
    return 0
  }
  expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1}
}

set out [open $::env(VIEWS_CHECK_OUT) w]
foreach spef $::env(VIEWS_CHECK_SPEFS) {
  read_spef $spef
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  if {[regexp -all {Found \d+} $report] != 2} {
    error "cannot read the annotation report of $spef"
  }
  set counts {missing 0 partial 0}
  set kind ""
  set example ""
  foreach line [split $report \n] {
    if {[regexp {^Found \d+ unannotated} $line]} {
      set kind missing
    } elseif {[regexp {^Found \d+ partially} $line]} {
      set kind partial
    } elseif {$kind ne "" && [regexp {^\s*(\S+)\s*$} $line -> name] && [loaded $name]} {
      dict incr counts $kind
      if {$example eq ""} {
        set example $name
      }
    }
  }
  puts $out [join [list [file tail $spef] [llength [get_nets *]] {*}[dict values $counts] $example] \t]
}
close $out
