# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# top grid over the whole L
# TopMetal2 carries the current from the six corner taps along the arms. Its straps are 24 um
# wide at a 30 um step, 80% of the L and 65% of the die's box, under the layer's 70% density
# limit, and their centres stay where the taps stand. The last strap of the long arm ends 4 um
# below the notch, because a strap that crossed the notch's foot was dropped east of the notch over
# its whole length. Metal1 and Metal5 both run east to west, so the rails of the top's own cells
# drop straight from the TopMetal1 spreaders.
source [file join [file dirname [info script]] outline.tcl]
set core_bottom [expr {[[$outline_block getCoreArea] yMin] / double($outline_dbu)}]
set strap_width 24.0
set strap_step 30.0
set last_centre [expr {$notch_y - 16.0}]
set first_centre [expr {$strap_width / 2 + fmod($last_centre - $strap_width / 2, $strap_step)}]
define_pdn_grid -name top -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width 4.0 -pitch 20.0 -offset 2.0
add_pdn_stripe -grid top -layer TopMetal2 -width $strap_width -pitch [expr {2 * $strap_step}] \
  -offset [expr {$first_centre - $core_bottom}] -extend_to_boundary
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# partitions, joined at their TopMetal1 supply straps
define_pdn_grid -name partition -macro -cells swb_part -halo {0 0 0 0} -grid_over_boundary
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

# IQ SRAMs, whose supply pins run north to south on Metal4
define_pdn_grid -name sram -macro -cells RM_IHPSG13_1P_512x64_c2_bm_bist -halo {2 2 2 2} \
  -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.2 -pitch 20.0 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
