proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "load: FAIL $name is not set"
    exit 1
  }
  return $::env($name)
}

set level [setting LOAD_LEVEL]
set netlist [setting LOAD_NETLIST]
set spef [setting LOAD_SPEF]
set libraries [setting LOAD_LIBRARIES]
set pattern [setting LOAD_PINS]
set limit [setting LOAD_LIMIT_PF]

foreach file [list $netlist $spef {*}$libraries] {
  if {![file isfile $file] || [file size $file] == 0} {
    puts "load: FAIL missing input $file"
    exit 1
  }
}

foreach library $libraries {
  read_liberty $library
}
read_verilog $netlist
link_design $level
if {![sta::network_is_linked]} {
  puts "load: FAIL $level did not link"
  exit 1
}
read_spef $spef

# every read-data pin, with the capacitance of its net, pins and wire
set pins [get_pins $pattern]
if {![llength $pins]} {
  puts "load: FAIL no pin matches $pattern"
  exit 1
}
set worst ""
set worst_load -1
set over 0
set loads {}
foreach pin $pins {
  set name [get_full_name $pin]
  set net [get_nets -of_objects $pin]
  if {![llength $net]} {
    puts "load: FAIL $name has no net"
    exit 1
  }
  sta::redirect_string_begin
  report_net -digits 6 [get_full_name $net]
  set report [sta::redirect_string_end]
  set number {[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?}
  if {![regexp "Total capacitance: *($number)(?:-($number))?" $report -> low high]} {
    puts "load: FAIL no capacitance for [get_full_name $net]"
    puts $report
    exit 1
  }
  set load [expr {$high eq "" ? $low : max($low, $high)}]
  if {$load > $limit} {
    incr over
    puts "load: over $name [format %.4f $load] pF"
  }
  lappend loads [list $load $name]
  if {$load > $worst_load} {
    set worst_load $load
    set worst $name
  }
}
puts "load: pins [llength $pins]"
foreach item [lrange [lsort -real -decreasing -index 0 $loads] 0 4] {
  puts "load: highest [lindex $item 1] [format %.4f [lindex $item 0]] pF"
}
puts "load: worst $worst [format %.4f $worst_load] pF"
puts "load: over $over"
exit 0
