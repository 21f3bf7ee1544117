# Timing ECO stage of either level on its routed, frozen database

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# Read the frozen database with its extracted parasitics at each corner
set start $::env(ECO_START)
read_db $start/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $start/6_final.spef
}

# Time it against the built tree at the raised clock
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_dont_use $::env(DONT_USE_CELLS)
puts "eco: $start/6_final.odb, period [get_property [get_clocks clk] period] ps"

source [file join [file dirname [info script]] .. flow report_slack.tcl]
source [file join [file dirname [info script]] .. flow reroute.tcl]

# Measure the frozen database
cmu_report_slack eco "before "
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
set setup_worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_worst [sta::time_sta_ui [sta::worst_slack_cmd min]]
set repair_args {}
if {$setup_worst < $setup_margin} {
  lappend repair_args -setup
}
if {$hold_worst < $hold_margin} {
  lappend repair_args -hold
}
puts [format "eco: worst setup %.1f ps against a margin of %s, worst hold %.1f ps against %s" \
  $setup_worst $setup_margin $hold_worst $hold_margin]

set block [ord::get_db_block]
if {![llength $repair_args]} {
  puts "eco: no repair needed, the frozen database is written unchanged"
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
  exit
}

# Record every cell of the frozen database
remove_fillers
set frozen [dict create]
foreach inst [$block getInsts] {
  dict set frozen [$inst getName] [[$inst getMaster] getName]
}

# Repair on the frozen routes. Changed nets are routed again globally as
# the repair goes, so its estimates follow the new cells. Only sizing, Vt
# swaps and new buffers are allowed, because pin swaps and cloned gates
# rewire the frozen logic and buffer removal can take out hold buffers.
source $::env(FASTROUTE_TCL)
if {[info exists ::env(ECO_ROUTING_TCL)] && $::env(ECO_ROUTING_TCL) ne ""} {
  source $::env(ECO_ROUTING_TCL)
}
global_route -start_incremental
repair_timing {*}$repair_args -setup_margin $setup_margin -hold_margin $hold_margin \
  -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -verbose
cmu_report_slack eco "repaired "

# Sort the cells into untouched, resized and added
set touched [dict create]
set resized 0
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $frozen $name]} {
    dict set touched $name $inst
    incr added
  } elseif {[dict get $frozen $name] ne [[$inst getMaster] getName]} {
    dict set touched $name $inst
    incr resized
  }
}
set removed [expr {[dict size $frozen] + $added - [llength [$block getInsts]]}]
puts "eco: $added cells added, $resized resized, $removed removed"

# Legalize the touched cells alone, and route every signal net again
cmu_legalize_only $block $touched
puts "eco: [cmu_unroute_signal_nets $block] nets to route again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

# Route in detail with the flow's settings
set route_args [concat [cmu_route_args] -verbose 1 \
  -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_maze.log]
detailed_route {*}$route_args

# Mend antennas that the new wires bring
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
  utl::error FLW 950 "eco_stage.tcl: nets are left unrouted"
}

# Fill and connect the new cells to the grid
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# Write the ECO variant for the final report and the GDS
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
