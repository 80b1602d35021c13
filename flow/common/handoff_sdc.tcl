source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HANDOFF_ODB)

# The port delays refer to the register nearest the clock tree's mean
# arrival. It is chosen on the slow corner's extracted parasitics, as sign-off
# chooses it, and written out by name so that the file needs no helper.
read_spef $::env(HANDOFF_DIR)/$::env(DESIGN_NAME)_slow.spef
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODE_SDC)
write_sdc -no_timestamp $::env(HANDOFF_SDC)
