# cmu closing round on the routed top, at the frozen period
#
# A session of its own between the route stage and the final report
# (make final-top): it reads the routed top (5_route.odb), repairs on the
# extracted routes what the global routes' estimate could not see, and
# writes 6_1_fill.odb and its SDC for the final report and the GDS, on
# the parasitics that close_extract.tcl extracted before it. The
# constraints are read afresh: the route stage's SDC keeps the port delays'
# reference registers of an earlier stage, and read together with the SDC
# again both sets of -add_delay delays bind.
#
# top-16 was routed from a repair on the global routes and signed off with
# four kinds of miss, all on few nets:
# * setup at SS on the output FIFO's skid registers behind fft_ready, and
#   on scan_out[1] and [2];
# * one pin over the slew limit at the foot of a long run down the east
#   edge;
# * two register clock pins (u_dispatch/credits[10] and [20]) that the tree
#   hung on a level-5 net among leaf buffers, at 188 ps of clock slew;
# * flat timing across the tile boundary: the tile's views read setup at
#   tile 0's inputs 21.2 ps and hold at tile 7's inputs 10.5 ps better than
#   flat timing of both netlists does.
#
# The round first moves a clock buffer that stands far from all its loads,
# where those loads' slew is high, to their centre (step 0, tree_moves.tcl),
# spreads the clock drivers of the repeater islands over their rails
# (island_rails.tcl: top-20's worst drop lay on an island rail that held
# six), and puts a test_mode gate at each scan_out port (scan_out_gate.tcl),
# since the stitch drives the ports from the chains' last flops and five of
# them take no reset. It then works in this order,
# each step only where the extracted routes show a miss:
# 1. cells on failing setup paths change threshold voltage first, since a
#    swap between the L, R and SL flavours keeps the cell's outline and pins
#    and needs no new wire;
# 2. register clock pins on a tree net that also drives clock buffers get a
#    leaf buffer of their own beside them;
# 3. a pin over the slew limit gets a repeater half-way along its net;
# 4. what setup still misses is sized and buffered, then hold is repaired;
#    the tiles' clock pins carry extra uncertainty in this session only, the
#    gap between their views and flat timing (tile_margin.tcl);
# 5. a long two-pin net on a path that still misses setup gets guides on
#    the top two routing layers (top-17's flat miss into tile 0 came from a
#    164 um climb on M3, beside the tile where no cell can stand);
# 6. new, resized and moved cells, those of step 0 among them, are legalized
#    around the locked rest, and only the nets whose pins changed, and the
#    long nets of step 5, are routed again.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] .. report_slack.tcl]
source [file join [file dirname [info script]] .. reroute.tcl]
source /opt/signoff/sdc.tcl

read_db $::env(RESULTS_DIR)/5_route.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc cmu_close_setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Margins in ps, over the SDC's uncertainty. The flow's extraction read
# top-16's setup 3 to 9 ps worse than sign-off did.
set setup_margin [cmu_close_setting CMU_CLOSE_SETUP_MARGIN 5]
set hold_margin [cmu_close_setting CMU_CLOSE_HOLD_MARGIN 5]

# The routes' parasitics at each corner, which close_extract.tcl extracted
# in a session of its own. The placement estimate comes first, so that the
# nets which the repairs make are estimated on placement: on the global
# routes that the database keeps, repair_design stopped on a net whose
# route reached one of its 49 pins (RSZ-0074).
proc cmu_close_parasitics {spef} {
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# A copy of a SPEF file without the nets named in nets, so that those
# take the placement estimate: the nets of a moved cell, whose extracted
# wires no longer reach it
proc cmu_close_spef_without {spef nets out} {
  set skip [dict create]
  foreach net $nets {
    dict set skip $net 1
  }
  set in [open $spef r]
  set text [read $in]
  close $in
  set names [dict create]
  set kept {}
  set dropped 0
  set section ""
  set skipping 0
  foreach line [split $text "\n"] {
    if {$skipping} {
      if {[string match {\*END*} $line]} {
        set skipping 0
      }
      continue
    }
    if {[regexp {^\*([A-Z_]+)} $line -> keyword] && $keyword ne "END"} {
      set section $keyword
      if {$keyword eq "D_NET"} {
        regexp {^\*D_NET\s+(\S+)} $line -> index
        set name [expr {[dict exists $names $index] ? [dict get $names $index] : $index}]
        set skipping [dict exists $skip $name]
        if {$skipping} {
          incr dropped
          continue
        }
      }
    } elseif {$section eq "NAME_MAP" && [regexp {^(\*[0-9]+)\s+(\S+)} $line -> index name]} {
      dict set names $index [string map {\\ ""} $name]
    }
    lappend kept $line
  }
  if {$dropped != [llength $nets]} {
    utl::error FLW 972 "close.tcl: [llength $nets] nets to leave out of $spef, $dropped found"
  }
  set file [open $out w]
  puts -nonewline $file [join $kept "\n"]
  close $file
  unset text kept
}

# The pins over the slew limit
proc cmu_close_slew_pins {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

# The constraints against the built tree, the scan ports' too, read once
# the extracted routes are in: the SDC counts the port budgets from the
# register at the mean clock arrival, which the parasitics decide.
set ::clock_tree_built 1
cmu_close_parasitics $::env(RESULTS_DIR)/5_route.spef
read_sdc $::env(CMU_SDC)
read_sdc $::env(CMU_SCAN_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
cmu_report_slack close "routed "
report_check_types -max_slew -max_capacitance -violators
# Step 3 repairs these pins too: the repairs before it estimate the nets
# they touch on placement, which on top-19 hid the one pin that the
# extracted routes put over the limit (wire10822/A, 329 ps), and the final
# extraction found it again.
set extracted_slew_pins [cmu_close_slew_pins]

# Extra uncertainty at the tiles' clock pins
source [file join [file dirname [info script]] tile_margin.tcl]
cmu_report_slack close "with the tiles' extra uncertainty, "

# Each cell's master before the round
remove_fillers
set masters [cmu_masters $block]

# 0. A clock buffer far from all its loads, with slow loads on the
#    extracted routes, moves to their centre (tree_moves.tcl). Clock
#    drivers beyond two on a rail of a repeater island swap places with
#    other cells of their outline (island_rails.tcl). Then each
#    scan_out port gets its test_mode gate, with a test_mode branch of its
#    own (scan_out_gate.tcl).
source [file join [file dirname [info script]] tree_moves.tcl]
set tree_moved [cmu_tree_far_buffers $block \
  [cmu_close_setting CMU_CLOSE_TREE_DISTANCE 40] [cmu_close_setting CMU_CLOSE_TREE_SLEW 150]]
puts "close: [dict size $tree_moved] tree buffers moved"
# No rail of a repeater island carries more than two clock drivers
# (island_rails.tcl); the others swap places with cells that drive no
# clock, nearer the island's straps.
source [file join [file dirname [info script]] island_rails.tcl]
set rail_moved [cmu_island_rail_swaps $block [cmu_close_setting CMU_CLOSE_RAIL_DRIVERS 2]]
puts "close: [dict size $rail_moved] island cells swapped"
source [file join [file dirname [info script]] scan_out_gate.tcl]
cmu_gate_scan_outputs $block AND2x4_ASAP7_75t_L BUFx4_ASAP7_75t_R [cmu_close_setting CMU_GATE_HOP 80]
# The gates and the moves are made in the database, outside the resizer,
# so the estimator holds their nets as invalid and the next repair stops
# on EST-0104 (top-19). The placement estimate and the extracted routes
# are read again: the gates' new nets take the estimate, the other nets
# keep their extracted wires, but for the nets of the moved buffers,
# which take the estimate too. Read with their extracted wires, the moved
# buffer's input net kept its old short wire and its output net lost its
# long one, so the subtree's clock read early, and the hold repair of the
# fourth attempt on top-19 answered 42 endpoints with 50 buffers. The
# island's swaps keep their nets' extracted wires: each cell moves by a
# few microns, and on the placement estimate the upper tree nets that
# drive the swapped clock drivers moved the clock of their subtrees, so
# that the first closing round of top-21 inserted 154 hold buffers
# against top-20's 86, and its detailed route still held 631 violations
# after seven passes of about ten minutes each.
set moved_nets {}
foreach inst [dict values $tree_moved] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend moved_nets [$net getName]
    }
  }
}
set moved_nets [lsort -unique $moved_nets]
if {[llength $moved_nets]} {
  puts "close: nets of the moved buffers, on the placement estimate: $moved_nets"
  cmu_close_spef_without $::env(RESULTS_DIR)/5_route.spef $moved_nets $::env(RESULTS_DIR)/6_1_close_moved.spef
  cmu_close_parasitics $::env(RESULTS_DIR)/6_1_close_moved.spef
} else {
  cmu_close_parasitics $::env(RESULTS_DIR)/5_route.spef
}
cmu_report_slack close "with the scan_out gates, "

source $::env(FASTROUTE_TCL)
source [file join [file dirname [info script]] routing_layers.tcl]
global_route -start_incremental

# 1. Threshold-voltage swaps on failing setup paths
repair_timing -setup -sequence vt_swap -setup_margin $setup_margin -verbose
cmu_report_slack close "after Vt swaps, "

# 2. Register clock pins on a tree net that also drives clock buffers. The
#    new leaf buffer stands at the registers' centre.
set leaf_buffer [lindex $::env(CTS_BUF_LIST) 0]
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set buffers 0
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[regexp {^(S?DF|ASYNC_DF)} [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend registers $iterm
    } elseif {[string match {BUF*} [$master getName]]} {
      incr buffers
    }
  }
  if {$buffers && [llength $registers]} {
    lappend clock_nets [list $net $registers]
  }
}
foreach entry $clock_nets {
  lassign $entry net registers
  set x 0.0
  set y 0.0
  set pins {}
  foreach iterm $registers {
    set box [[$iterm getInst] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    lappend pins [$iterm getName /]
  }
  set x [expr {$x / [llength $registers] / $dbu}]
  set y [expr {$y / [llength $registers] / $dbu}]
  puts [format "close: %d register clock pins on %s get a leaf buffer at (%.2f, %.2f): %s" \
    [llength $registers] [$net getName] $x $y $pins]
  insert_buffer -buffer_cell $leaf_buffer -net [$net getName] -load_pins $pins \
    -location [list $x $y] -buffer_name clkbuf_close -net_name clknet_close
}

# A repeater half-way along the net of a load pin: the driver's master, or
# the leaf buffer where the driver is no buffer, on whichever corner of the
# L from the driver to the pin lies outside the tiles
proc cmu_close_in_macro {block x y} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        return 1
      }
    }
  }
  return 0
}
proc cmu_close_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc cmu_close_repeater {block pin_name why} {
  set dbu [$block getDbUnitsPerMicron]
  set iterm [$block findITerm $pin_name]
  if {$iterm eq "NULL" || ![$iterm isInputSignal]} {
    utl::error FLW 973 "close.tcl: $pin_name is not a cell input"
  }
  set net [$iterm getNet]
  set driver NULL
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set driver $other
    }
  }
  if {$driver eq "NULL"} {
    utl::error FLW 974 "close.tcl: net [$net getName] of $pin_name has no cell driver"
  }
  lassign [cmu_close_centre [$driver getInst]] dx dy
  lassign [cmu_close_centre [$iterm getInst]] lx ly
  set mx [expr {($dx + $lx) / 2}]
  set my [expr {($dy + $ly) / 2}]
  if {abs($dx - $lx) > abs($dy - $ly)} {
    set candidates [list [list $mx $dy] [list $mx $ly]]
  } else {
    set candidates [list [list $dx $my] [list $lx $my]]
  }
  set at {}
  foreach candidate $candidates {
    if {![cmu_close_in_macro $block {*}$candidate]} {
      set at $candidate
      break
    }
  }
  if {![llength $at]} {
    utl::error FLW 975 "close.tcl: no place outside the tiles for a repeater on [$net getName]"
  }
  set master [[[$driver getInst] getMaster] getName]
  if {![string match {BUF*} $master]} {
    set master [lindex $::env(CTS_BUF_LIST) 0]
  }
  set x [expr {[lindex $at 0] / double($dbu)}]
  set y [expr {[lindex $at 1] / double($dbu)}]
  puts [format "close: %s: %s on %s gets a %s at (%.2f, %.2f)" $why $pin_name [$net getName] $master $x $y]
  insert_buffer -buffer_cell $master -net [$net getName] -load_pins [list $pin_name] \
    -location [list $x $y] -buffer_name close_repeater -net_name close_repeater
}

# 3. Slew on the extracted routes. repair_design stops here on a net whose
#    global route reaches one of its 49 pins (RSZ-0074), so each pin over
#    the limit, on the extracted routes before step 0 or now, gets a
#    repeater of its own.
foreach pin_name [lsort -unique [concat $extracted_slew_pins [cmu_close_slew_pins]]] {
  cmu_close_repeater $block $pin_name "slew"
}

# 4. The rest of setup, then hold. Pin swaps and cloned gates would rewire
#    the logic and buffer removal can take out hold buffers, so those moves
#    stay out.
repair_timing -setup -setup_margin $setup_margin \
  -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -verbose
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin \
  -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -verbose
cmu_report_slack close "repaired, estimated "

# 5. Long two-pin nets on the paths that still miss setup, with the tiles'
#    extra uncertainty, take the top two routing layers
set high_length [cmu_close_setting CMU_CLOSE_HIGH_LENGTH 100]
set high_nets [cmu_long_nets_on_paths $block $setup_margin $high_length]
puts "close: [llength $high_nets] nets longer than $high_length um on paths below the setup margin"
foreach net $high_nets {
  puts "close: long net [$net getName]"
}

# 6. Sort the cells, legalize the new and resized ones around the locked
#    rest, and route again only the nets with a pin on them and the long
#    nets
set changes [cmu_sort_changes $block $masters]
puts "close: [dict get $changes added] cells added, [dict get $changes resized] resized, [dict get $changes swapped] swapped to another threshold voltage, [dict get $changes removed] removed"
if {[dict get $changes removed]} {
  utl::error FLW 971 "close.tcl: [dict get $changes removed] cells were removed, which the round does not allow"
}
cmu_reroute_moved $block [dict merge [dict get $changes moved] $tree_moved $rail_moved] close {} $high_nets

# Fill, and connect the new cells to the grid
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# The written SDC leaves the tiles' extra uncertainty out. The final
# report extracts the new routes.
cmu_margin_off

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
