# Legalizing and routing again after a repair on routed wires, shared by
# the ECO stage, the top's closing round and the top's route repair

# Legalize the named cells alone. Every other placed cell is locked while
# the placer runs, because it would otherwise shift neighbours off their
# routes.
proc cmu_legalize_only {block movable} {
  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $movable [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Take the wires off every signal net, so that the detailed router routes
# them all again on their global routes, and return how many. Only
# route_repair.tcl uses it: on the top, routing only the nets whose pins
# had changed (602 of them) read 90,998 violations a tenth into the
# detailed router's first pass (runs/top-15), because that session had
# extracted parasitics itself (see cmu_reroute_moved).
proc cmu_unroute_signal_nets {block} {
  set nets 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr nets
    }
  }
  return $nets
}

# The flow's detailed route arguments
proc cmu_route_args {} {
  set route_args {}
  append_env_var route_args dbProcessNode -db_process_node 1
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  return $route_args
}

# Each cell's master, before a repair
proc cmu_masters {block} {
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# A master's name without its threshold-voltage suffix. The L, R and SL
# flavours of a cell share its outline and pins; only the implant layers
# of the cell differ.
proc cmu_footprint {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master {} base
  return $base
}

# Sort the cells against their masters before a repair: the new cells and
# those whose outline changed go into the dict "moved", which has to be
# legalized and routed again; a swap to another threshold voltage only is
# counted as "swapped" and needs neither.
proc cmu_sort_changes {block masters} {
  set moved [dict create]
  set added 0
  set resized 0
  set swapped 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $masters $name]} {
      dict set moved $name $inst
      incr added
    } elseif {[dict get $masters $name] ne $master} {
      if {[cmu_footprint [dict get $masters $name]] eq [cmu_footprint $master]} {
        incr swapped
      } else {
        dict set moved $name $inst
        incr resized
      }
    }
  }
  set removed [expr {[dict size $masters] + $added - [llength [$block getInsts]]}]
  return [dict create moved $moved added $added resized $resized swapped $swapped removed $removed]
}

# Legalize the moved cells alone and route again only the nets with a pin
# on them, inside an incremental global route that the caller started.
# On top-16, moving two register clock pins to a new leaf buffer this way
# took 23 minutes of detailed routing with 8 threads (142 violations after
# the first pass, none after the fourth), and of 58,532 signal nets 58,475
# kept their wires exactly, 56 changed by less than 1 um of length and
# only the clock net itself by more (scripts/compare_routes.py). A session
# that has run OpenRCX's extract_parasitics must not route: on top-16's
# routed database the detailed router then read 118,782 violations a tenth
# into its first pass, as top-13's and top-15's attempts had, and 1 with
# only the placement estimate. Extract in a session of its own.
#
# The nets in high_nets, if any, lose their wires too and, once the global
# router has run, take guides on the top two routing layers (cmu_guide_high).
proc cmu_reroute_moved {block moved stem route_args {high_nets {}}} {
  cmu_legalize_only $block $moved
  set nets [dict create]
  foreach inst [dict values $moved] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach net $high_nets {
    dict set nets [$net getName] $net
  }
  foreach net [dict values $nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "$stem: [dict size $moved] cells legalized, [dict size $nets] nets to route again"
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/${stem}_congestion.rpt
  foreach net $high_nets {
    set gcells [cmu_guide_high $block $net]
    set box [$net getTermBBox]
    puts [format "%s: %s (%.1f um between its pins) guided on the top two layers over %d gcells" \
      $stem [$net getName] [expr {double([$box dx] + [$box dy]) / [$block getDbUnitsPerMicron]}] $gcells]
  }
  if {[dict size $nets]} {
    detailed_route {*}$route_args {*}[cmu_route_args] -verbose 1 \
      -output_drc $::env(REPORTS_DIR)/${stem}_route_drc.rpt -output_maze $::env(RESULTS_DIR)/${stem}_maze.log
  }
  if {![design_is_routed]} {
    utl::error FLW 951 "$stem: nets are left unrouted"
  }
  return [dict size $nets]
}

# Long two-pin nets on upper layers
#
# The global router lays a long net on whichever layers cost it least,
# and on top-17 it took scan_in[1]'s 164 um climb beside tile 0 up M3,
# whose resistance per micron is nearly three times M7's (the platform's
# layer RC): that one hop cost 138 ps at SS, and flat timing missed setup
# into tile 0 there by 14.5 ps. No cell can stand beside the wire there (the
# 4 um margin west of the tile has no rows), but the upper layers pass over
# the tiles, which use M6 and below. These procedures find such nets on
# the paths that miss, and give each new global-routing guides on the two
# top routing layers, which the detailed router then follows.

# The two-pin nets longer than length_um (driver to load, Manhattan) on the
# worst path to each endpoint whose setup slack is below slack_ps
proc cmu_long_nets_on_paths {block slack_ps length_um} {
  set dbu [$block getDbUnitsPerMicron]
  set nets [dict create]
  foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                      -slack_max $slack_ps] {
    foreach pin [[$path_end path] pins] {
      set net [sta::sta_to_db_net [$pin net]]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      if {[$net getITermCount] + [$net getBTermCount] != 2} {
        continue
      }
      set box [$net getTermBBox]
      set length [expr {double([$box dx] + [$box dy]) / $dbu}]
      if {$length > $length_um} {
        dict set nets [$net getName] $net
      }
    }
  }
  return [dict values $nets]
}

# The gcell that holds a coordinate, from a grid's sorted line list
proc cmu_gcell_index {lines value} {
  return [expr {max(0, [lsearch -integer -sorted -bisect $lines $value])}]
}

# The box of gcells from column i0 to i1 and row j0 to j1
proc cmu_gcell_box {block xs ys i0 i1 j0 j1} {
  set die [$block getDieArea]
  if {$i0 > $i1} { lassign [list $i1 $i0] i0 i1 }
  if {$j0 > $j1} { lassign [list $j1 $j0] j0 j1 }
  set x1 [expr {$i1 + 1 < [llength $xs] ? [lindex $xs [expr {$i1 + 1}]] : [$die xMax]}]
  set y1 [expr {$j1 + 1 < [llength $ys] ? [lindex $ys [expr {$j1 + 1}]] : [$die yMax]}]
  return [odb::new_Rect [lindex $xs $i0] [lindex $ys $j0] $x1 $y1]
}

# A pin's centre and routing layers: a cell pin from its master's shapes,
# a port from its pins
proc cmu_term_shape {term} {
  set layers {}
  if {[catch {$term getMTerm} mterm] == 0} {
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape getTechLayer] ne "NULL"} {
          lappend layers [[$shape getTechLayer] getRoutingLevel]
        }
      }
    }
  } else {
    foreach bpin [$term getBPins] {
      foreach shape [$bpin getBoxes] {
        lappend layers [[$shape getTechLayer] getRoutingLevel]
      }
    }
  }
  set box [$term getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
            [lsort -integer -unique $layers]]
}

# Whether a box overlaps a block instance (a tile), whose abstract
# obstructs its layers up to M6
proc cmu_box_over_block {block box} {
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set outline [$inst getBBox]
    if {[$box xMin] < [$outline xMax] && [$outline xMin] < [$box xMax] &&
        [$box yMin] < [$outline yMax] && [$outline yMin] < [$box yMax]} {
      return 1
    }
  }
  return 0
}

# Replace a two-pin net's guides by an L on the top two routing layers: up
# from one pin to the vertical layer, along its column to the other pin's
# row, along that row on the horizontal layer, and down to the other pin.
# The driver's column comes first unless its row would cross a tile on the
# horizontal layer; with both rows crossing a tile the net keeps its
# guides. Returns the path's length in gcells, or 0 where it kept them.
proc cmu_guide_high {block net} {
  set tech [[$block getDataBase] getTech]
  set top [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
  set vertical [$tech findRoutingLayer $top]
  set horizontal [$tech findRoutingLayer [expr {$top - 1}]]
  if {[$vertical getDirection] ne "VERTICAL"} {
    lassign [list $horizontal $vertical] vertical horizontal
  }
  set grid [$block getGCellGrid]
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    set driver [lindex [$net getBTerms] 0]
  }
  set load ""
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver} { set load $iterm }
  }
  foreach bterm [$net getBTerms] {
    if {$bterm ne $driver} { set load $bterm }
  }
  if {$load eq ""} {
    utl::error FLW 981 "cmu_guide_high: [$net getName] has no load"
  }
  # Ends as {column row pin-layers}: "a" takes the column, "b" the row
  lassign [cmu_term_shape $driver] x y layers
  set d [list [cmu_gcell_index $xs $x] [cmu_gcell_index $ys $y] $layers]
  lassign [cmu_term_shape $load] x y layers
  set l [list [cmu_gcell_index $xs $x] [cmu_gcell_index $ys $y] $layers]
  set ends {}
  foreach {a b} [list $d $l $l $d] {
    set row [cmu_gcell_box $block $xs $ys [lindex $a 0] [lindex $b 0] [lindex $b 1] [lindex $b 1]]
    if {![cmu_box_over_block $block $row]} {
      set ends [list $a $b]
      break
    }
  }
  if {![llength $ends]} {
    puts "cmu_guide_high: [$net getName] keeps its guides: both rows of its L cross a tile"
    return 0
  }
  lassign $ends a b
  lassign $a ai aj alayers
  lassign $b bi bj blayers
  $net clearGuides
  # Via stacks from each pin's lowest layer up to its leg's layer
  foreach {i j layers upper} [list $ai $aj $alayers [$vertical getRoutingLevel] \
                                  $bi $bj $blayers [$horizontal getRoutingLevel]] {
    set box [cmu_gcell_box $block $xs $ys $i $i $j $j]
    for {set level [lindex $layers 0]} {$level < $upper} {incr level} {
      set guide [odb::dbGuide_create $net [$tech findRoutingLayer $level] \
                   [$tech findRoutingLayer [expr {$level + 1}]] $box 0]
      if {$level in $layers} {
        $guide setIsConnectedToTerm 1
      }
    }
  }
  # The column, the corner's via and the row
  odb::dbGuide_create $net $vertical $vertical [cmu_gcell_box $block $xs $ys $ai $ai $aj $bj] 0
  odb::dbGuide_create $net $horizontal $vertical [cmu_gcell_box $block $xs $ys $ai $ai $bj $bj] 0
  odb::dbGuide_create $net $horizontal $horizontal [cmu_gcell_box $block $xs $ys $ai $bi $bj $bj] 0
  return [expr {abs($ai - $bi) + abs($aj - $bj) + 1}]
}
