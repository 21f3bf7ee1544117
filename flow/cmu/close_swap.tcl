# cmu closing round, last step: threshold-voltage swaps on the final
# extraction
#
# A session of its own after the closing round and its final report
# (make final-top): it reads the closed top (6_1_fill.odb) with the
# parasitics that the final report extracted from its routes
# (6_final.spef), and swaps cells on the paths that still miss setup, with
# a margin, between the L, R and SL flavours. A swap keeps the cell's
# outline and pins, so no wire changes and nothing is legalized or routed
# again. The final report then runs again on the written database.
#
# The closing round repairs on the extraction of the route before it and
# on the placement estimate of the nets it changes. On top-19's sixth
# round that left one setup miss on the final extraction, fft_ready to
# u_output_fifo/skid_data[2] at SS: -1.5 ps in the final report, -1.1 ps in
# the sign-off's slack check, and +1.6 ps in this session.
#
# The swaps are made here one cell at a time with the timer's replace_cell,
# outside any global route. The first form of this stage ran the
# resizer's repair_timing -sequence vt_swap inside an incremental global
# route (without it, the repair stopped with a segmentation fault); the
# incremental route took the wires off the ten nets of the four swapped
# cells, and the sign-off's parasitics check found them unrouted. The
# stage now stops if any net that had wires before it has none after it.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] .. report_slack.tcl]
source [file join [file dirname [info script]] .. reroute.tcl]
source /opt/signoff/sdc.tcl

read_db $::env(RESULTS_DIR)/6_1_fill.odb
set block [ord::get_db_block]

# Setup slack (ps) that the swaps aim at in this session. The session
# reads the slow path 2 to 3 ps more optimistically than the final report
# and the sign-off do (top-19, sixth round), so the margin covers that gap.
set setup_margin 10
if {[info exists ::env(CMU_SWAP_SETUP_MARGIN)] && $::env(CMU_SWAP_SETUP_MARGIN) ne ""} {
  set setup_margin $::env(CMU_SWAP_SETUP_MARGIN)
}
# No swap may take fast-corner hold below this (ps), nor below where it was
set hold_floor 8
set max_swaps 40

set ::clock_tree_built 1
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
read_sdc $::env(CMU_SDC)
read_sdc $::env(CMU_SCAN_SDC)
set_propagated_clock [all_clocks]
cmu_report_slack close_swap "extracted "

# The nets with wires, and every cell's master and place, before the swaps
proc cmu_swap_wired_nets {block} {
  set wired [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      dict set wired [$net getName] 1
    }
  }
  return $wired
}
set wired [cmu_swap_wired_nets $block]
set masters [cmu_masters $block]
set places [dict create]
foreach inst [$block getInsts] {
  dict set places [$inst getName] [$inst getLocation]
}

# The faster flavours of a master, nearest first: R to L to SL
proc cmu_swap_faster {master} {
  if {![regexp {^(.*)_ASAP7_75t_(L|R|SL)$} $master -> base flavour]} {
    return {}
  }
  switch $flavour {
    R { set order {L SL} }
    L { set order {SL} }
    default { set order {} }
  }
  set faster {}
  foreach f $order {
    set name ${base}_ASAP7_75t_$f
    if {[[ord::get_db] findMaster $name] ne "NULL"} {
      lappend faster $name
    }
  }
  return $faster
}

# Only combinational data cells swap: no register, latch, clock gate or
# clock-tree cell, whose swap would move the clock or the hold of others
proc cmu_swap_candidate {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC|TIE|fakeram|cmu_tile)} $master]} {
    return 0
  }
  if {[regexp {^(clkbuf|clkload|delaybuf|cts_|clknet)} [$inst getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}

set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
proc cmu_swap_wns {} {
  return [sta::time_sta_ui [sta::worst_slack_scene $::slow max]]
}
proc cmu_swap_hold {} {
  return [sta::time_sta_ui [sta::worst_slack_scene $::fast min]]
}
proc cmu_swap_end_slack {end_pin} {
  set ends [find_timing_paths -path_delay max -scenes slow -to $end_pin -group_path_count 1]
  if {[llength $ends] == 0} {
    return 1e30
  }
  return [sta::time_sta_ui [[lindex $ends 0] slack]]
}

set start_hold [cmu_swap_hold]
set hold_limit [expr {min($hold_floor, $start_hold)}]
set swaps {}
set tried_out [dict create]
while {[llength $swaps] < $max_swaps} {
  # The worst path below the margin whose endpoint still has a swap to try
  set ends [find_timing_paths -path_delay max -scenes slow -sort_by_slack \
    -slack_max $setup_margin \
    -group_path_count 50 -endpoint_path_count 1]
  set path_end ""
  foreach end $ends {
    set end_name [get_full_name [[$end vertex] pin]]
    if {![dict exists $tried_out $end_name]} {
      set path_end $end
      break
    }
  }
  if {$path_end eq ""} {
    break
  }
  set end_pin [[$path_end vertex] pin]
  set end_name [get_full_name $end_pin]
  # The path's pins first: the next search frees the path ends of this one
  set path_pins [lrange [[$path_end path] pins] 1 end]
  set before [cmu_swap_end_slack $end_pin]

  # Try each faster flavour of each cell on the path's data part; keep the
  # best gain. The timer lists the path from its endpoint back to the clock
  # source, so the data part ends at the launching register, macro or port.
  set best_gain 0
  set best {}
  set seen [dict create]
  foreach pin $path_pins {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} {
      break
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} [[$inst getMaster] getName]]} {
      break
    }
    set name [$inst getName]
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    if {![cmu_swap_candidate $inst]} {
      continue
    }
    set from [[$inst getMaster] getName]
    foreach to [cmu_swap_faster $from] {
      if {![replace_cell $name $to]} {
        continue
      }
      set gain [expr {[cmu_swap_end_slack $end_pin] - $before}]
      set hold [cmu_swap_hold]
      replace_cell $name $from
      if {$hold >= $hold_limit && $gain > $best_gain + 0.01} {
        set best_gain $gain
        set best [list $name $from $to]
      }
    }
  }
  if {$best eq ""} {
    puts [format "close_swap: no swap improves %s (%.1f ps)" $end_name $before]
    dict set tried_out $end_name 1
    continue
  }
  lassign $best name from to
  replace_cell $name $to
  lappend swaps $best
  puts [format "close_swap: %s %s -> %s, %s %.1f -> %.1f ps, WNS %.1f ps, fast hold WNS %.1f ps" \
    $name $from $to $end_name $before [expr {$before + $best_gain}] [cmu_swap_wns] [cmu_swap_hold]]
}

# Nothing but masters may have changed: every cell in its place, and every
# net that had wires still has them
set changes [cmu_sort_changes $block $masters]
puts "close_swap: [dict get $changes swapped] cells swapped to another threshold voltage, [dict get $changes added] added, [dict get $changes resized] resized, [dict get $changes removed] removed"
if {[dict get $changes added] || [dict get $changes resized] || [dict get $changes removed]} {
  utl::error FLW 973 "close_swap.tcl: the stage did more than swap threshold voltages"
}
foreach inst [$block getInsts] {
  if {[dict get $places [$inst getName]] ne [$inst getLocation]} {
    utl::error FLW 974 "close_swap.tcl: [$inst getName] moved"
  }
}
set lost {}
dict for {name _} $wired {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    lappend lost $name
  }
}
if {[llength $lost]} {
  utl::error FLW 975 "close_swap.tcl: [llength $lost] nets lost their wires: [lrange $lost 0 9]"
}
cmu_report_slack close_swap "after Vt swaps, extracted "
if {[cmu_swap_wns] < 0} {
  puts "close_swap: setup still misses after [llength $swaps] swaps; the final report decides"
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
