# SRAM clock pins off the tree
# The tree builder gives macros a tree of their own, whose arrival differs
# from the registers'. The pins are hung on the register tree again after it
# is built (post_cts.tcl).

namespace eval macro_clock {
  variable pins {}
  variable pattern RM_IHPSG13_*
  variable fanout_limit 8
}

proc macro_clock::detach {} {
  variable pins
  variable pattern
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $pattern [[$inst getMaster] getName]]} {
      continue
    }
    set term [$inst findITerm A_CLK]
    set net [$term getNet]
    if {$net eq "NULL"} {
      utl::error FLW 910 "macro clock: [$inst getName]/A_CLK is unconnected"
    }
    lappend pins [list [$inst getName] [$net getName]]
    $term disconnect
    puts "macro clock: [$inst getName]/A_CLK taken off [$net getName]"
  }
}

macro_clock::detach
