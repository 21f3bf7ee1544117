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
if {[info exists ::env(ECO_SCAN_SDC)] && $::env(ECO_SCAN_SDC) ne ""} {
  read_sdc $::env(ECO_SCAN_SDC)
}
set_dont_use $::env(DONT_USE_CELLS)
puts "eco: $start/6_final.odb, period [get_property [get_clocks clk] period] ps"

# Margins that a level adds for its repairs alone, such as the top's at the
# tiles' clock pins
if {[info exists ::env(ECO_MARGIN_TCL)] && $::env(ECO_MARGIN_TCL) ne ""} {
  source $::env(ECO_MARGIN_TCL)
}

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
if {![llength $repair_args] && !([info exists ::env(ECO_MOVES_TCL)] && $::env(ECO_MOVES_TCL) ne "")} {
  puts "eco: no repair needed, the frozen database is written unchanged"
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
  exit
}

# Record every cell of the frozen database
remove_fillers
set frozen [cmu_masters $block]

# Repair on the frozen routes. Failing paths first swap threshold voltage,
# which keeps each cell's outline and pins and so needs no new wire; what
# still misses is then sized and buffered. Pin swaps and cloned gates would
# rewire the frozen logic, and buffer removal can take out hold buffers,
# so those moves stay out.
source $::env(FASTROUTE_TCL)
if {[info exists ::env(ECO_ROUTING_TCL)] && $::env(ECO_ROUTING_TCL) ne ""} {
  source $::env(ECO_ROUTING_TCL)
}
global_route -start_incremental
if {"-setup" in $repair_args} {
  repair_timing -setup -sequence vt_swap -setup_margin $setup_margin -verbose
  cmu_report_slack eco "after Vt swaps "
}
if {[llength $repair_args]} {
  repair_timing {*}$repair_args -setup_margin $setup_margin -hold_margin $hold_margin \
    -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -verbose
  cmu_report_slack eco "repaired "
}

# Cells that a level's move list places elsewhere (ECO_MOVES_TCL sets
# eco_moves: instance, its master and lower left corner in the frozen
# database, and the new x and y, all in um), such as the top's clock
# repeaters at the end of an IR-limited rail
set eco_moved [dict create]
if {[info exists ::env(ECO_MOVES_TCL)] && $::env(ECO_MOVES_TCL) ne ""} {
  source $::env(ECO_MOVES_TCL)
  source [file join [file dirname [info script]] eco_moves.tcl]
  set eco_moved [eco_apply_moves $block $eco_moves]
}

# Long two-pin nets on paths that still miss setup take the top two
# routing layers, where the global router had laid them lower
# (cmu_guide_high in reroute.tcl)
set high_length 100
if {[info exists ::env(ECO_HIGH_LENGTH)] && $::env(ECO_HIGH_LENGTH) ne ""} {
  set high_length $::env(ECO_HIGH_LENGTH)
}
set high_nets [cmu_long_nets_on_paths $block $setup_margin $high_length]
puts "eco: [llength $high_nets] nets longer than $high_length um on paths below the setup margin"
foreach net $high_nets {
  puts "eco: long net [$net getName]"
}

# Legalize the new and resized cells alone, and route again only the nets
# with a pin on them and the long nets
set changes [cmu_sort_changes $block $frozen]
puts "eco: [dict get $changes added] cells added, [dict get $changes resized] resized, [dict get $changes swapped] swapped to another threshold voltage, [dict get $changes removed] removed"
set moved [dict merge [dict get $changes moved] $eco_moved]
cmu_reroute_moved $block $moved eco {} $high_nets

# Mend antennas that the new wires bring
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}[cmu_route_args] -verbose 1
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# Fill and connect the new cells to the grid
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# Write the ECO variant for the final report and the GDS, with the SDC
# that a level's margins leave as it was
if {[info procs cmu_margin_off] ne ""} {
  cmu_margin_off
}
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
