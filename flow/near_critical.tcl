# Setup endpoints near zero slack

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]

# Annotate the slow corner with the extracted wires
set spef $::env(RESULTS_DIR)/6_final.spef
if {![file exists $spef]} {
  puts "near_critical: FAIL: no parasitics $spef"
  exit 1
}
read_spef -corner slow $spef

# Count the endpoints within the window at the slow corner
set window 40
set paths [find_timing_paths -path_delay max -corner slow -group_path_count 1000000 \
  -endpoint_path_count 1 -slack_max $window]
set endpoints [dict create]
foreach path $paths {
  dict set endpoints [get_full_name [$path pin]] [$path slack]
}
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
    incr cells
  }
}
puts [format "near_critical: %s: %d setup endpoints within %d ps of zero at the slow corner, %d cells; 5%% of the cells is %d" \
  $::env(DESIGN_NAME) [dict size $endpoints] $window $cells [expr {$cells / 20}]]
