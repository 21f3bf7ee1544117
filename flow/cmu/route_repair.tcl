# cmu timing repair on the routed top

set block [ord::get_db_block]

# Extract the routed wires and annotate each corner. The placement
# estimate goes first, so that the repair can estimate the nets that it
# changes, and the extracted wires then replace it on every routed net.
estimate_parasitics -placement
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_2_route_repair.spef
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

source [file join [file dirname [info script]] .. report_slack.tcl]
cmu_report_slack route_repair "routed "

# Note each routed cell's master and each net's pins
proc cmu_net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set net_pins [cmu_net_pins $block]

# Repair on the extracted wires. New nets get estimates until they are
# routed, so the margins stay small but above zero.
# Route again on the flow's layers, with its margins
source $::env(FASTROUTE_TCL)
source [file join [file dirname [info script]] routing_layers.tcl]
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 15 -repair_tns 100
repair_timing -hold -hold_margin 8 -setup_margin 5 -verbose

# Legalize the new and resized cells around the others, which stay locked
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Reroute every net whose pins changed, and the nets of resized cells
set touched [dict create]
dict for {name pins} [cmu_net_pins $block] {
  if {![dict exists $net_pins $name] || [dict get $net_pins $name] ne $pins} {
    dict set touched $name [$block findNet $name]
  }
}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "route_repair: [llength $changed] new or resized cells, [dict size $touched] nets to reroute"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_repair.rpt
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
detailed_route {*}$route_args -output_drc $::env(REPORTS_DIR)/5_route_repair_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze_repair.log -verbose 1

# Report the repaired slack on extracted wires
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
cmu_report_slack route_repair "repaired "
