read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
set stem $::env(HANDOFF_DIR)/$::env(DESIGN_NAME)

# netlists
# Fill, tap and decap cells have no signal pin and are left out. The antenna
# diodes stay, because the parasitics name their pins and a reader drops the
# wire of any net whose pins it cannot find.
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {$inst getMaster}]] {
  set signals 0
  foreach term [$master getMTerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {!$signals} {
    lappend physical [$master getName]
  }
}
puts "handoff: netlists without [join [lsort $physical] {, }]"
write_verilog -remove_cells $physical $stem.v
write_verilog -include_pwr_gnd -remove_cells $physical $stem.pg.v

# parasitics
# The extraction rules are nominal. Each corner's file carries the
# capacitance that sign-off times with, times 1.12 at the slow corner and
# 0.88 at the fast one. Each factor of adjust_rc applies to the extracted
# values, not to the last adjusted ones.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef ${stem}_typ.spef
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef ${stem}_slow.spef
adjust_rc -cc_factor 0.88 -gndc_factor 0.88
write_spef ${stem}_fast.spef
