# Hand-off constraints of one mode

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set design $::env(DESIGN_NAME)
set mode $::env(HANDOFF_MODE)
read_db $::env(RESULTS_DIR)/6_final.odb

# Annotate both corners and time the routed tree, so that the port
# budgets take their reference register from this layout
foreach corner {slow fast} {
  read_spef -corner $corner $::env(HANDOFF_SPEF)
}
set ::clock_tree_built 1

# Read the mode's files as sign-off lists them. The flow's own variable
# would source the scan file a second time, so it is cleared.
unset -nocomplain ::env(CMU_SCAN_SDC) ::env(CMU_TILE_SCAN_SDC)
set ::env(SIGNOFF_MODE) $mode
if {![llength $::env(HANDOFF_SDC_FILES)]} {
  error "handoff: no SDC file for mode $mode"
}
foreach file $::env(HANDOFF_SDC_FILES) {
  read_sdc $file
}
puts "handoff: $design mode $mode, clk period [get_property [get_clocks clk] period] ps"

# Write the constraints as read, with the reference registers resolved
write_sdc -no_timestamp $::env(HANDOFF_OUT)/${design}_$mode.sdc
puts "handoff: wrote $::env(HANDOFF_OUT)/${design}_$mode.sdc"
