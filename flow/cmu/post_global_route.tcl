# cmu after global routing
#
# The flow's own repair after global routing is skipped (SKIP_INCREMENTAL_REPAIR),
# because the clock at the port registers has to be tuned on the global
# routes first. The tree's estimate had top-13's FFT port registers 0.9 ps
# before the registers' mean, and routed they came 62 ps before it, while
# the router port's registers came up to 56 ps after it: the port skew
# limit is 5% of the period, 45.5 ps. Each leaf of the tree that clocks
# port registers outside a window around the mean is moved up the tree or
# delayed, on the global routes' parasitics, and then the flow's repair of
# slew, setup and hold runs as it would have.

source $::env(SCRIPTS_DIR)/util.tcl
source /opt/signoff/sdc.tcl
source [file join [file dirname [info script]] .. report_slack.tcl]
cmu_report_slack post_global_route "unrepaired "

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Half-width of the window in ps, inside the specification's 45.5 ps, and
# the most rounds of moves
set port_window 30.0
set port_rounds 5

# Driver instance of a net, or NULL at a port or a loose net
proc cmu_net_driver {net} {
  if {$net eq "NULL"} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc cmu_input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  utl::error FLW 960 "post_global_route.tcl: [$inst getName] has no connected input"
}

# The clk port registers: those whose D an input reaches or whose Q reaches
# an output in the functional mode, with the scan ports left out as the
# functional mode's case analysis leaves them out
set inputs {}
foreach port [all_inputs -no_clocks] {
  if {![regexp {^(scan_in|scan_en|test_mode)} [get_full_name $port]]} {
    lappend inputs $port
  }
}
set outputs {}
foreach port [all_outputs] {
  if {![regexp {^scan_out} [get_full_name $port]]} {
    lappend outputs $port
  }
}
set port_cells [concat \
  [get_fanout -from $inputs -endpoints_only -only_cells -trace_arcs enabled] \
  [get_fanin -to $outputs -startpoints_only -only_cells -trace_arcs enabled]]
set clk_registers [dict create]
foreach cell [all_registers -cells -clock clk] {
  dict set clk_registers [get_full_name $cell] 1
}
# Names as the timer gives them, and their database instances, whose own
# names escape the brackets
set port_registers {}
set ::cmu_port_insts [dict create]
foreach cell $port_cells {
  set name [get_full_name $cell]
  if {[dict exists $clk_registers $name] && ![dict exists $::cmu_port_insts $name]} {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst ne "NULL" && ![[$inst getMaster] isBlock]} {
      lappend port_registers $name
      dict set ::cmu_port_insts $name $inst
    }
  }
}
puts "post_global_route: [llength $port_registers] clk port registers"
if {[llength $port_registers] < 100} {
  utl::error FLW 961 "post_global_route.tcl: only [llength $port_registers] clk port registers found"
}

# The clock leaves of the port registers: leaf instance name to its port registers
proc cmu_port_leaves {block port_registers} {
  set leaves [dict create]
  foreach name $port_registers {
    set inst [dict get $::cmu_port_insts $name]
    set leaf [cmu_net_driver [[$inst findITerm CLK] getNet]]
    if {$leaf eq "NULL"} {
      utl::error FLW 962 "post_global_route.tcl: no clock driver for $name"
    }
    dict lappend leaves [$leaf getName] $name
  }
  return $leaves
}

# Each port register's arrival from the registers' mean at each corner, in
# ps, measured as sign-off does: midway between early and late, against
# the mean over every register of the clock
proc cmu_port_offsets {port_registers} {
  lassign [::clock_arrival::measure clk] name pins means
  if {![dict size $means]} {
    utl::error FLW 963 "post_global_route.tcl: clk is not propagated"
  }
  set by_name [dict create]
  dict for {pin corners} $pins {
    dict set by_name [get_full_name [$pin instance]] $corners
  }
  set offsets [dict create]
  foreach name $port_registers {
    if {![dict exists $by_name $name]} {
      utl::error FLW 964 "post_global_route.tcl: no clk arrival at $name"
    }
    dict for {corner time} [dict get $by_name $name] {
      dict set offsets $name $corner [expr {($time - [dict get $means $corner]) * 1e12}]
    }
  }
  return $offsets
}

# The earliest and latest offset over a leaf's port registers and corners,
# each corner's offsets first shifted by the ps in the dict shift
proc cmu_leaf_span {offsets members {shift {}}} {
  set low 1e9
  set high -1e9
  foreach name $members {
    dict for {corner offset} [dict get $offsets $name] {
      if {[dict exists $shift $corner]} {
        set offset [expr {$offset + [dict get $shift $corner]}]
      }
      set low [expr {min($low, $offset)}]
      set high [expr {max($high, $offset)}]
    }
  }
  return [list $low $high]
}

proc cmu_worst {span} {
  return [expr {max(abs([lindex $span 0]), abs([lindex $span 1]))}]
}

# Arrival of clk's rising edge at a pin at each corner, in ps
proc cmu_pin_arrivals {name} {
  set vertex [lindex [[get_pins $name] vertices] 0]
  set arrivals [::clock_arrival::at_vertex $vertex rise 1]
  if {![dict exists $arrivals clk]} {
    utl::error FLW 965 "post_global_route.tcl: no clk arrival at $name"
  }
  return [dict map {corner time} [dict get $arrivals clk] {expr {$time * 1e12}}]
}

proc cmu_port_summary {offsets label} {
  set text {}
  foreach corner {slow fast} {
    set values {}
    dict for {name corners} $offsets {
      lappend values [dict get $corners $corner]
    }
    lappend text [format "%s %.1f to %.1f ps" $corner [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
  puts "post_global_route: port registers from the mean, $label: [join $text {, }]"
}

# Move late leaves one level up the tree, and delay early ones by buffers,
# where the estimate of the change narrows the leaf's worst offset. A move
# up is estimated to save the parent's own delay, and a buffer to add what
# the last measured one added, 15 ps at the slow corner and 10 ps at the
# fast one until one has been measured.
set moved [dict create]
set delays 0
set buffer_delay {slow 15.0 fast 10.0}
set delayed [dict create]
sta::worst_slack_cmd max
global_route -start_incremental
for {set round 0} {$round <= $port_rounds} {incr round} {
  set offsets [cmu_port_offsets $port_registers]
  cmu_port_summary $offsets "round $round"
  if {$round == $port_rounds} {
    break
  }
  # Measure what the buffers of the last round added
  dict for {leaf_name record} $delayed {
    lassign $record before count
    set after [cmu_leaf_span $offsets [dict get [cmu_port_leaves $block $port_registers] $leaf_name]]
    set added [expr {([lindex $after 0] + [lindex $after 1] - [lindex $before 0] - [lindex $before 1]) / 2.0 / $count}]
    if {$added > 3.0} {
      set buffer_delay [dict create slow [expr {1.2 * $added}] fast [expr {0.8 * $added}]]
      puts [format "post_global_route: a delay buffer added %.1f ps at %s" $added $leaf_name]
    }
  }
  set delayed [dict create]
  set changes 0
  dict for {leaf_name members} [cmu_port_leaves $block $port_registers] {
    set span [cmu_leaf_span $offsets $members]
    lassign $span low high
    if {$high <= $port_window && $low >= -$port_window} {
      continue
    }
    set leaf [$block findInst $leaf_name]
    set input [cmu_input_iterm $leaf]
    if {$high > $port_window} {
      # Late: hang the leaf on its parent's parent, if that narrows it
      set parent [cmu_net_driver [$input getNet]]
      if {$parent eq "NULL"} {
        continue
      }
      set parent_input [cmu_input_iterm $parent]
      set grandparent_net [$parent_input getNet]
      if {[cmu_net_driver $grandparent_net] eq "NULL"} {
        continue
      }
      set here [cmu_pin_arrivals $leaf_name/[[$input getMTerm] getName]]
      set there [cmu_pin_arrivals [$parent getName]/[[$parent_input getMTerm] getName]]
      set shift [dict map {corner time} $here {expr {[dict get $there $corner] - $time}}]
      set estimate [cmu_leaf_span $offsets $members $shift]
      if {[cmu_worst $estimate] > [cmu_worst $span] - 3.0} {
        puts [format "post_global_route: leaf %s (%d port registers, %.1f to %.1f ps) stays, moving up gives %.1f to %.1f ps" \
          $leaf_name [llength $members] $low $high {*}$estimate]
        continue
      }
      $input disconnect
      $input connect $grandparent_net
      dict incr moved $leaf_name
      puts [format "post_global_route: leaf %s (%d port registers, %.1f to %.1f ps) moves up from %s to %s, estimated %.1f to %.1f ps" \
        $leaf_name [llength $members] $low $high [$parent getName] [$grandparent_net getName] {*}$estimate]
      incr changes
    } else {
      # Early: delay buffers ahead of the leaf, beside it
      set count 0
      set best [cmu_worst $span]
      for {set trial 1} {$trial <= 3} {incr trial} {
        set estimate [cmu_leaf_span $offsets $members [dict map {corner value} $buffer_delay {expr {$value * $trial}}]]
        if {[cmu_worst $estimate] < $best - 3.0} {
          set best [cmu_worst $estimate]
          set count $trial
        }
      }
      if {!$count} {
        puts [format "post_global_route: leaf %s (%d port registers, %.1f to %.1f ps) stays, a delay does not narrow it" \
          $leaf_name [llength $members] $low $high]
        continue
      }
      set box [$leaf getBBox]
      set location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
      for {set buffer 0} {$buffer < $count} {incr buffer} {
        set name port_clock_delay_$delays
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [list $leaf_name/[[[cmu_input_iterm $leaf] getMTerm] getName]] \
          -location $location -buffer_name $name -net_name $name
        incr delays
      }
      dict set delayed $leaf_name [list $span $count]
      puts [format "post_global_route: leaf %s (%d port registers, %.1f to %.1f ps) gets %d delay buffers, estimated worst %.1f ps" \
        $leaf_name [llength $members] $low $high $count $best]
      incr changes
    }
  }
  if {!$changes} {
    break
  }
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_port_clock.rpt
  estimate_parasitics -global_routing
  global_route -start_incremental
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_port_clock.rpt
puts "post_global_route: [dict size $moved] leaves moved up, $delays delay buffers"

# The flow's repair on the global routes, as global_route.tcl runs it
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt
estimate_parasitics -global_routing
cmu_report_slack post_global_route "after repair_design "

# Hold on the global routes takes a wider margin than the flow's: on
# top-14, endpoints met at +10 ps here missed by up to 20 ps in the
# channel and 33 ps in the north band once routed and extracted
set ::env(HOLD_SLACK_MARGIN) $::env(CMU_GRT_HOLD_MARGIN)
repair_timing_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
estimate_parasitics -global_routing
cmu_report_slack post_global_route "after repair_timing "

# Hold at scan inputs that the repair left, with a wider margin in the
# north band, whose clock climbs past the northern tiles
source [file join [file dirname [info script]] scan_hold.tcl]
source [file join [file dirname [info script]] geometry.tcl]
set scan_buffers 0
for {set round 0} {$round < 4} {incr round} {
  global_route -start_incremental
  set added [cmu_scan_hold_buffers $::env(HOLD_SLACK_MARGIN) scan_hold $::env(CMU_BAND_HOLD_MARGIN) [expr {$band_bottom - 2.0}]]
  if {$added} {
    detailed_placement
  }
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_scan_hold.rpt
  if {!$added} {
    break
  }
  estimate_parasitics -global_routing
  incr scan_buffers $added
}
puts "post_global_route: $scan_buffers delay buffers ahead of scan inputs"
check_placement -verbose
global_connect

# Report what the detailed route starts from
cmu_report_slack post_global_route "repaired "
cmu_port_summary [cmu_port_offsets $port_registers] "repaired"
report_check_types -max_slew -max_capacitance -violators
report_checks -path_delay min -group_path_count 5 -format end
write_guides $::env(RESULTS_DIR)/route.guide
