# usage: UTIL_BAND="MIN MAX" MACRO_PLACE_HALO="X Y" openroad -no_init -exit [-db FILE.odb] scripts/utilization.tcl
# openroad passes no arguments to a script, so the database may also come in UTIL_ODB.

proc fail {message} {
  puts "utilization: $message"
  puts "UTILIZATION FAIL"
  exit 1
}

proc number_list {name count} {
  if {![info exists ::env($name)]} { fail "$name is not set" }
  set values [string map {, " "} $::env($name)]
  if {[llength $values] != $count} { fail "$name must hold $count numbers, not '$::env($name)'" }
  foreach value $values {
    if {![string is double -strict $value]} { fail "$name must hold $count numbers, not '$::env($name)'" }
  }
  return $values
}

proc group {value} {
  regsub -all {\d(?=(\d{3})+$)} [format %.0f $value] {&,} text
  return $text
}

# inputs
lassign [number_list UTIL_BAND 2] band_min band_max
if {$band_min >= $band_max} { fail "UTIL_BAND must give the lower bound first" }

if {[ord::get_db_block] eq "NULL"} {
  if {![info exists ::env(UTIL_ODB)]} { fail "no database: give -db FILE or UTIL_ODB" }
  if {![file readable $::env(UTIL_ODB)]} { fail "cannot read $::env(UTIL_ODB)" }
  if {[catch {read_db $::env(UTIL_ODB)} message]} { fail "read_db: $message" }
}
set block [ord::get_db_block]
if {$block eq "NULL"} { fail "the database holds no block" }
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# core
set core [$block getCoreArea]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set core_area [expr {([$core xMax] - [$core xMin]) * ([$core yMax] - [$core yMin]) / $dbu / $dbu}]
if {$core_area <= 0} { fail "the core area is empty" }

# cells and macros
set cell_area 0.0
set cell_count 0
set spacer_area 0.0
set spacer_count 0
set unplaced {}
set macro_boxes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  if {![$inst isPlaced]} { lappend unplaced [$inst getName] }
  if {[$master isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } elseif {$type eq "CORE_SPACER"} {
    set spacer_area [expr {$spacer_area + $area}]
    incr spacer_count
  } elseif {[string match CORE* $type]} {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}
if {$cell_count == 0} { fail "the block has no standard cells" }
if {[llength $unplaced]} { fail "[llength $unplaced] instances are not placed, [lindex $unplaced 0] among them" }

# banks and halos within the core
# halos that reach past the core edge or into a neighbour's halo count once,
# so the boxes are merged on a grid of their own edges
set halo_area 0.0
set halo_x 0.0
set halo_y 0.0
if {[llength $macro_boxes]} {
  lassign [number_list MACRO_PLACE_HALO 2] halo_x halo_y
  set grow_x [expr {round($halo_x * $dbu)}]
  set grow_y [expr {round($halo_y * $dbu)}]
  lassign $core_box core_x0 core_y0 core_x1 core_y1
  set boxes {}
  set xs [list $core_x0 $core_x1]
  set ys [list $core_y0 $core_y1]
  foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    set x0 [expr {max($core_x0, $x0 - $grow_x)}]
    set y0 [expr {max($core_y0, $y0 - $grow_y)}]
    set x1 [expr {min($core_x1, $x1 + $grow_x)}]
    set y1 [expr {min($core_y1, $y1 + $grow_y)}]
    if {$x0 >= $x1 || $y0 >= $y1} continue
    lappend boxes [list $x0 $y0 $x1 $y1]
    lappend xs $x0 $x1
    lappend ys $y0 $y1
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set left [lindex $xs $i]
    set right [lindex $xs $i+1]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set bottom [lindex $ys $j]
      set top [lindex $ys $j+1]
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$left >= $x0 && $right <= $x1 && $bottom >= $y0 && $top <= $y1} {
          set halo_area [expr {$halo_area + ($right - $left) * double($top - $bottom) / $dbu / $dbu}]
          break
        }
      }
    }
  }
}
set free_area [expr {$core_area - $halo_area}]
if {$free_area <= 0} { fail "the banks and halos cover the whole core" }

# routing state
set routed 0
set signal_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  incr signal_nets
  if {[$net getWire] ne "NULL"} { incr routed }
}

# figure
set utilization [expr {100.0 * $cell_area / $free_area}]
puts [format "block                %s, %d of %d signal nets with detailed wiring" [$block getName] $routed $signal_nets]
puts [format "core area            %12s um2  (%.2f x %.2f um)" [group $core_area] \
  [expr {([$core xMax] - [$core xMin]) / $dbu}] [expr {([$core yMax] - [$core yMin]) / $dbu}]]
puts [format "macros and halos     %12s um2  (%d macros, halo %g x %g um, within the core)" \
  [group $halo_area] [llength $macro_boxes] $halo_x $halo_y]
puts [format "free area            %12s um2" [group $free_area]]
puts [format "standard cells       %12s um2  (%d cells)" [group $cell_area] $cell_count]
puts [format "fill and decap       %12s um2  (%d cells, left out)" [group $spacer_area] $spacer_count]
puts [format "utilization          %.2f%%  (band %g to %g%%)" $utilization $band_min $band_max]

if {$utilization < $band_min || $utilization > $band_max} {
  puts "UTILIZATION FAIL"
  exit 1
}
puts "UTILIZATION PASS"
