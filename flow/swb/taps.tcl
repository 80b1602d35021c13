# supply taps
# Each rail is fed at six TopMetal2 taps, at the five outer corners of the L and at its inside
# corner. A tap is a 28 um block that joins three straps of its rail across the straps of the
# other rail between them, which are cut back there, so that a tap's current enters three
# straps at once. The two rails' blocks stand one beyond the other along the edge. Side by
# side, the inner block cut the outer rail's second strap, so the outer rail's current left
# its tap on one strap (73 mA at the south-west tap, run top-r5).
# ORFS sources this file inside a procedure, so the procedures share namespace variables
namespace eval swb_taps {
  variable block [ord::get_db_block]
  variable dbu [$block getDbUnitsPerMicron]
  variable top_metal [[ord::get_db_tech] findLayer TopMetal2]
  # TopMetal2 wider than 30 um needs slits (Slt.c.TM2, on the 40 um blocks of run top-r4)
  variable tap_width 28.0
  variable tap_gap 4.0
  variable spacing 2.0
  variable strap_count 3
}

proc swb_taps::microns {value} {
  variable dbu
  return [expr {$value / double($dbu)}]
}

# TopMetal2 straps that cover x on the y_step side of y_from, nearest first
proc swb_taps::straps_near {x y_from y_step} {
  variable block
  variable dbu
  variable top_metal
  set found {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $top_metal} {
          continue
        }
        if {[$box xMin] > $x * $dbu || [$box xMax] < $x * $dbu} {
          continue
        }
        set low [microns [$box yMin]]
        set high [microns [$box yMax]]
        set distance [expr {(($low + $high) / 2 - $y_from) * $y_step}]
        if {$distance > 0} {
          lappend found [list $net_name $low $high $distance]
        }
      }
    }
  }
  return [lsort -real -index 3 $found]
}

# removes the other rail's strap and vias from a rectangle, keeping the strap on either side
proc swb_taps::clear_rail {net_name x1 y1 x2 y2} {
  variable block
  variable dbu
  variable top_metal
  lassign [list [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]] left bottom right top
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box xMax] <= $left || [$box xMin] >= $right || [$box yMax] <= $bottom || [$box yMin] >= $top} {
        continue
      }
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        if {[$via getTopLayer] eq $top_metal} {
          odb::dbSBox_destroy $box
        }
        continue
      }
      if {[$box getTechLayer] ne $top_metal} {
        continue
      }
      set pieces {}
      if {[$box xMin] < $left} {
        lappend pieces [list [$box xMin] $left]
      }
      if {[$box xMax] > $right} {
        lappend pieces [list $right [$box xMax]]
      }
      set low [$box yMin]
      set high [$box yMax]
      set shape [$box getWireShapeType]
      odb::dbSBox_destroy $box
      foreach piece $pieces {
        odb::dbSBox_create $swire $top_metal [lindex $piece 0] $low [lindex $piece 1] $high $shape
      }
    }
  }
  clear_pins $net_name $left $bottom $right $top
}

# The grid's TopMetal2 pins lie on the straps, so the cleared rail's pin
# shapes are cut back the same way (a VDD pin under the south-west VSS tap
# shorted the rails in run top-r3).
proc swb_taps::clear_pins {net_name left bottom right top} {
  variable block
  variable top_metal
  foreach term [$block getBTerms] {
    if {[[$term getNet] getName] ne $net_name} {
      continue
    }
    foreach pin [$term getBPins] {
      set boxes [$pin getBoxes]
      set cut 0
      foreach box $boxes {
        if {[$box getTechLayer] eq $top_metal && [$box xMax] > $left && [$box xMin] < $right
            && [$box yMax] > $bottom && [$box yMin] < $top} {
          set cut 1
        }
      }
      if {!$cut} {
        continue
      }
      set kept {}
      foreach box $boxes {
        lassign [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] layer x1 y1 x2 y2
        if {$layer ne $top_metal || $x2 <= $left || $x1 >= $right || $y2 <= $bottom || $y1 >= $top} {
          lappend kept [list $layer $x1 $y1 $x2 $y2]
          continue
        }
        if {$x1 < $left} {
          lappend kept [list $layer $x1 $y1 $left $y2]
        }
        if {$x2 > $right} {
          lappend kept [list $layer $right $y1 $x2 $y2]
        }
      }
      odb::dbBPin_destroy $pin
      foreach box $kept {
        set piece [odb::dbBPin_create $term]
        odb::dbBox_create $piece {*}$box
        $piece setPlacementStatus FIRM
      }
    }
  }
}

proc swb_taps::add_block {net_name x1 y1 x2 y2} {
  variable block
  variable dbu
  variable top_metal
  set swire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
  odb::dbSBox_create $swire $top_metal [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}] STRIPE
}

# the two taps of a corner, from x_from in direction x_step (1 or -1) and from
# y_from in direction y_step
proc swb_taps::add_taps {name x_from x_step y_from y_step} {
  variable tap_width
  variable spacing
  variable strap_count
  set straps [straps_near [expr {$x_from + $x_step * 10.0}] $y_from $y_step]
  set outer [lindex [lindex $straps 0] 0]
  set near $x_from
  set far [expr {$near + $x_step * $tap_width}]
  set x1 [expr {min($near, $far)}]
  set x2 [expr {max($near, $far)}]
  set start 0
  foreach net_name [list $outer [expr {$outer eq "VDD" ? "VSS" : "VDD"}]] {
    set own {}
    set index $start
    while {[llength $own] < $strap_count} {
      set strap [lindex $straps $index]
      if {[lindex $strap 0] eq $net_name} {
        lappend own $strap
      }
      incr index
    }
    set lows [lmap strap $own {lindex $strap 1}]
    set highs [lmap strap $own {lindex $strap 2}]
    set y1 [tcl::mathfunc::min {*}$lows {*}$highs]
    set y2 [tcl::mathfunc::max {*}$lows {*}$highs]
    set other [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]
    clear_rail $other [expr {$x1 - $spacing}] $y1 [expr {$x2 + $spacing}] $y2
    add_block $net_name $x1 $y1 $x2 $y2
    set x [expr {($x1 + $x2) / 2}]
    set y [expr {($y1 + $y2) / 2}]
    puts [format "tap %-12s %s TopMetal2 %.2f %.2f" $name $net_name $x $y]
    set start $index
  }
}

source [file join [file dirname [info script]] outline.tcl]
set inside_x [expr {$notch_x - $swb_taps::tap_width - $swb_taps::tap_gap}]
swb_taps::add_taps south_west 0.0 1 0.0 1
swb_taps::add_taps south_east $die_width -1 0.0 1
swb_taps::add_taps notch_east $die_width -1 $notch_y -1
swb_taps::add_taps notch_west $inside_x 1 $notch_y -1
swb_taps::add_taps north_east [expr {$notch_x - 2.0}] -1 $die_height -1
swb_taps::add_taps north_west 0.0 1 $die_height -1
