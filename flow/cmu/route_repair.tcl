# cmu repair on the detailed routes, written as POST_DETAIL_ROUTE_TCL
#
# Not a step of the flow. Its one run (top-15, applied to top-14's detailed
# route in a session of its own) repaired hold to +10 ps on its estimates,
# but after routing every signal net again setup fell from +31.1 to
# -25.9 ps at SS on the output FIFO's read path, hold stood at -36.2 ps at
# FF, and the drain's climb to the north band still missed the slew limit.
#
# top-14 routed with hold met at the margin on the global routes, and its
# extracted routes then missed hold by up to 33 ps at the output FIFO's
# scan hops and by up to 13 ps at the dispatcher's queue and the router
# port, and its long nets to and along the north band missed the slew
# limit. The repair here runs on the extracted routes in the detailed
# route's own session: repeaters and sizing for slew, hold buffers and
# scan-input delays, with pin swaps, cloning and buffer removal left out
# of the hold repair, the new and resized cells legalized around the
# locked rest, and the signal nets routed again in detail on their global
# routes.

source [file join [file dirname [info script]] .. report_slack.tcl]
source [file join [file dirname [info script]] scan_hold.tcl]
source [file join [file dirname [info script]] .. reroute.tcl]

set block [ord::get_db_block]

# The flow's hold margin in ps (HOLD_SLACK_MARGIN, which the detailed
# route's stage does not keep in its environment)
set route_hold_margin 10

# Parasitics: the placement estimate for the nets that the repair makes,
# the extracted routes for every routed net at each corner
proc cmu_extract {spef} {
  estimate_parasitics -placement
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}
set spef $::env(RESULTS_DIR)/5_2_route_repair.spef
cmu_extract $spef
cmu_report_slack route_repair "routed "

# Each cell's master before the repair
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Repair slew and capacitance, then hold with the flow's margin. The
# global routes' estimate left top-14's long nets to the north band and
# along it up to 0.58 ns of slew against 0.32 ns once routed in detail.
# The setup margin only guards the worst path; the routed top has 30 ps of
# setup to spare at SS.
source $::env(FASTROUTE_TCL)
source [file join [file dirname [info script]] routing_layers.tcl]
global_route -start_incremental
report_check_types -max_slew -max_capacitance -violators
repair_design -verbose
repair_timing -hold -hold_margin $route_hold_margin -setup_margin 5 \
  -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -verbose
cmu_scan_hold_buffers $route_hold_margin route_scan_hold
cmu_report_slack route_repair "estimated "

# Legalize the new and resized cells around the others, which stay
# locked, and route every signal net again
set changed [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    dict set changed $name $inst
  }
}
cmu_legalize_only $block $changed
puts "route_repair: [dict size $changed] new or resized cells, [cmu_unroute_signal_nets $block] nets routed again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_route_repair.rpt

# Route in detail with the flow's settings
detailed_route {*}[cmu_route_args] -verbose 1 \
  -output_drc $::env(REPORTS_DIR)/5_route_repair_drc.rpt -output_maze $::env(RESULTS_DIR)/maze_repair.log
global_connect

# The repaired slack on the extracted routes
cmu_extract $spef
cmu_report_slack route_repair "repaired "
report_check_types -max_slew -max_capacitance -violators
