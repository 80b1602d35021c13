source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEWS_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

# One corner is loaded in each session. With several, every view takes the
# slow corner's clock-to-output, which hides hold misses at the top.
if {[llength $::env(CORNERS)] != 1} {
  error "views are written one corner at a time, CORNERS is $::env(CORNERS)"
}
set corner $::env(CORNERS)

read_sdc $::env(VIEWS_SDC)
set stage [lindex [extract_stage $::env(VIEWS_ODB)] 0]
if {$stage >= 6 && [file exists $::env(VIEWS_SPEF)]} {
  read_spef $::env(VIEWS_SPEF)
} else {
  estimate_parasitics -placement
}
if {$stage >= 4} {
  set_propagated_clock [all_clocks]
}

# the model keeps the insertion delay but not the source latency
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/$::env(DESIGN_NAME).lef

# The top's abstract covers its bounding box, so it is cut back to the L.
if {[info exists ::env(VIEWS_OUTLINE)] && $::env(VIEWS_OUTLINE) ne ""} {
  source $::env(VIEWS_OUTLINE)
  set lef $::env(VIEWS_DIR)/$::env(DESIGN_NAME).lef
  puts [exec python3 [file join [file dirname [info script]] .. .. scripts lef_outline.py] \
    $lef $lef --notch $notch_x $notch_y $die_width $die_height]
}
