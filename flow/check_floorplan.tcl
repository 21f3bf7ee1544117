# Floorplan and scan check

set failures 0

# Report one check and count its failure
proc check {passed message} {
  global failures
  if {$passed} {
    puts "check_floorplan: pass: $message"
  } else {
    puts "check_floorplan: FAIL: $message"
    incr failures
  }
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc macro_insts {} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  return $macros
}

# Utilization: cells, taps and macros over the core
proc check_utilization {target tolerance} {
  set block [ord::get_db_block]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set core [$block getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set percent [expr {100.0 * $area / $core_area}]
  check [expr {abs($percent - $target) <= $tolerance}] \
    [format "utilization %.1f%% (%.0f of %.0f um2), target %s +/- %s" $percent $area $core_area $target $tolerance]
}

# Keep-outs: no placement row within the halo of a macro. Cells are
# counted too, but only a legalized placement is held to that.
proc check_halos {halo_x halo_y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set dx [expr {round($halo_x * $dbu)}]
  set dy [expr {round($halo_y * $dbu)}]
  set macros [macro_insts]
  set rows 0
  set cells 0
  foreach macro $macros {
    set box [$macro getBBox]
    set left [expr {[$box xMin] - $dx}]
    set right [expr {[$box xMax] + $dx}]
    set bottom [expr {[$box yMin] - $dy}]
    set top [expr {[$box yMax] + $dy}]
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box xMax] > $left && [$row_box xMin] < $right && [$row_box yMax] > $bottom && [$row_box yMin] < $top} {
        incr rows
      }
    }
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
      }
      set cell [$inst getBBox]
      if {[$cell xMax] > $left && [$cell xMin] < $right && [$cell yMax] > $bottom && [$cell yMin] < $top} {
        incr cells
      }
    }
  }
  set legal [expr {[info exists ::env(CHECK_LEGAL)] && $::env(CHECK_LEGAL)}]
  check [expr {[llength $macros] > 0 && $rows == 0 && (!$legal || $cells == 0)}] \
    "keep-outs of $halo_x x $halo_y um around [llength $macros] macros: $rows rows inside, $cells cells overlapping"
}

# Pin sides: every signal pin on one of the given die edges
proc check_pin_sides {sides} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set misplaced {}
  set count 0
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    incr count
    set box [$bterm getBBox]
    set found {}
    if {[$box yMax] == [$die yMax]} { lappend found north }
    if {[$box yMin] == [$die yMin]} { lappend found south }
    if {[$box xMin] == [$die xMin]} { lappend found west }
    if {[$box xMax] == [$die xMax]} { lappend found east }
    set inside 0
    foreach side $found {
      if {$side in $sides} {
        set inside 1
      }
    }
    if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED} || !$inside} {
      lappend misplaced [$bterm getName]
    }
  }
  check [expr {$count > 0 && ![llength $misplaced]}] \
    "$count signal pins on the [join $sides {, }] edge, misplaced: [lrange $misplaced 0 9]"
}

# Macros: west of the middle in west_orient, east of it in east_orient,
# against the core edge, on the manufacturing grid
proc check_macro_columns {west_orient east_orient per_column} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [expr {round([[[ord::get_db] getTech] getManufacturingGrid])}]
  set middle [expr {([$core xMin] + [$core xMax]) / 2}]
  set west 0
  set east 0
  foreach macro [macro_insts] {
    set box [$macro getBBox]
    set name [$macro getName]
    set orient [$macro getOrient]
    lassign [$macro getLocation] x y
    set on_grid [expr {$grid <= 1 || ($x % $grid == 0 && $y % $grid == 0)}]
    check [expr {[$macro isFixed] && $on_grid}] "$name fixed on the manufacturing grid"
    if {[$box xMax] <= $middle} {
      incr west
      check [expr {$orient eq $west_orient && [$box xMin] == [$core xMin]}] \
        "$name in the west column, $orient, [microns [expr {[$box xMin] - [$core xMin]}]] um from the core edge"
    } else {
      incr east
      set gap [microns [expr {[$core xMax] - [$box xMax]}]]
      check [expr {$orient eq $east_orient && $gap < 0.054}] \
        "$name in the east column, $orient, $gap um from the core edge"
    }
  }
  check [expr {$west == $per_column && $east == $per_column}] \
    "$west macros in the west column and $east in the east, $per_column expected in each"
}

# Follow a net through buffers to scan inputs and scan output ports
proc scan_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "SI"} {
      lappend sinks [list flop $inst]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend sinks {*}[scan_sinks [$output getNet]]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend sinks [list port [$bterm getName]]
    }
  }
  return $sinks
}

# Chains: each runs from scan_in[k] to scan_out[k], and every scan flop is on one
proc check_chains {count} {
  set block [ord::get_db_block]
  set flops 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      incr flops
    }
  }
  set stitched 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL"} {
      check 0 "chain $chain: no port scan_in\[$chain\]"
      continue
    }
    set net [$port getNet]
    set length 0
    set ending ""
    while {1} {
      set sinks [scan_sinks $net]
      if {[llength $sinks] != 1} {
        set ending "[llength $sinks] scan loads after $length flops"
        break
      }
      lassign [lindex $sinks 0] kind sink
      if {$kind eq "port"} {
        set ending $sink
        break
      }
      incr length
      if {$length > $flops} {
        set ending "a loop"
        break
      }
      set net [[$sink findITerm QN] getNet]
    }
    incr stitched $length
    check [expr {$ending eq "scan_out\[$chain\]" && $length > 0}] \
      "chain $chain: scan_in\[$chain\] through $length flops to $ending"
  }
  check [expr {$flops > 0 && $stitched == $flops}] "$stitched of $flops scan flops on the chains"
}

# Routing layers: the flow's limit, and no pin or wire above it
# Highest routing level of a net's wire, or 0 for a net without one
proc wire_top_level {net} {
  set wire [$net getWire]
  set top 0
  if {$wire eq "NULL"} {
    return $top
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL"} {
      set top [expr {max($top, [$layer getRoutingLevel])}]
    }
  }
  return $top
}

proc check_routing_layer {top_layer} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  check [expr {$::env(MAX_ROUTING_LAYER) eq $top_layer}] \
    "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), $top_layer expected"
  set limit [[$tech findLayer $top_layer] getRoutingLevel]
  set above {}
  foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $limit} {
          lappend above [$bterm getName]
        }
      }
    }
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $limit} {
          lappend above [$net getName]
          break
        }
      }
    }
    if {[wire_top_level $net] > $limit} {
      lappend above [$net getName]
    }
  }
  check [expr {![llength $above]}] "pins and wires at $top_layer and below, above it: [lsort -unique $above]"
}

# Read the placed database
set database [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$::env(RESULTS_DIR)/3_3_place_gp.odb"}]
if {![file exists $database]} {
  puts "check_floorplan: FAIL: no database $database"
  exit 1
}
read_db $database
puts "check_floorplan: $::env(DESIGN_NAME) from $database"

# Level targets
switch $::env(DESIGN_NAME) {
  cmu_tile {
    check_utilization 52 2
    check_halos $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)
    check_pin_sides north
    check_macro_columns MY R0 4
    check_chains 4
    check_routing_layer M6
  }
  default {
    set level_checks [file join [file dirname [info script]] $::env(DESIGN_NAME) check_floorplan_top.tcl]
    if {![file exists $level_checks]} {
      puts "check_floorplan: FAIL: no checks for $::env(DESIGN_NAME) ($level_checks)"
      exit 1
    }
    source $level_checks ;# stage input: flow/cmu/check_floorplan_top.tcl
  }
}

if {$failures} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
