# cmu closing round, last step: threshold-voltage swaps on the final
# extraction
#
# A session of its own after the closing round and its final report
# (make final-top): it reads the closed top (6_1_fill.odb) with the
# parasitics that the final report extracted from its routes
# (6_final.spef), and swaps cells on the paths that still miss setup, with
# a margin, between the L, R and SL flavours. A swap keeps the cell's
# outline and pins, so no wire changes and nothing is legalized or routed
# again; the stage stops if the repair did anything else. The final report
# then runs again on the written database.
#
# The closing round repairs on the extraction of the route before it and
# on the placement estimate of the nets it changes. On top-19's sixth
# round that left one setup miss on the final extraction, fft_ready to
# u_output_fifo/skid_data[2] at SS: -1.5 ps in the final report, -1.1 ps in
# the sign-off's slack check.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] .. report_slack.tcl]
source [file join [file dirname [info script]] .. reroute.tcl]
source /opt/signoff/sdc.tcl

read_db $::env(RESULTS_DIR)/6_1_fill.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

set setup_margin 5
if {[info exists ::env(CMU_SWAP_SETUP_MARGIN)] && $::env(CMU_SWAP_SETUP_MARGIN) ne ""} {
  set setup_margin $::env(CMU_SWAP_SETUP_MARGIN)
}

set ::clock_tree_built 1
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
read_sdc $::env(CMU_SDC)
read_sdc $::env(CMU_SCAN_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
cmu_report_slack close_swap "extracted "

# The resizer works inside an incremental global route, as in the closing
# round; without it the swap repair stopped with a segmentation fault on
# top-19's sixth round. A swap changes no connection, so no net is routed.
source $::env(FASTROUTE_TCL)
source [file join [file dirname [info script]] routing_layers.tcl]
global_route -start_incremental

set masters [cmu_masters $block]
repair_timing -setup -sequence vt_swap -setup_margin $setup_margin -verbose
set changes [cmu_sort_changes $block $masters]
puts "close_swap: [dict get $changes swapped] cells swapped to another threshold voltage, [dict get $changes added] added, [dict get $changes resized] resized, [dict get $changes removed] removed"
if {[dict get $changes added] || [dict get $changes resized] || [dict get $changes removed]} {
  utl::error FLW 973 "close_swap.tcl: the repair did more than swap threshold voltages"
}
cmu_report_slack close_swap "after Vt swaps, estimated "

write_db $::env(RESULTS_DIR)/6_1_fill.odb
