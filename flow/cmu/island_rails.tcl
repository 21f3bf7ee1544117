# Clock drivers on the rails of the repeater islands
#
# Each island (geometry.tcl) is 24 rows of about 5.7 um in the gap between
# two northern tiles, and each of its M1 and M2 rails is fed from a single
# M5 strap of its net that crosses the island near its west end. A clock
# driver switches every cycle and draws more current than any other cell
# there, and its rail carries that current to the strap alone. On top-20's
# sign-off run (ir, VSS) the rail at y = 259.74 um held six clock drivers
# (the band's gap repeaters among them) and read the top's worst drop,
# 2.157% at its east end, 3.9 um from the strap, against 0.99% at the
# strap; the VSS rail at y = 254.34 um with three read 1.53%, the one at
# y = 259.20 um with two 1.10%, and the island's other VSS rails 0.39% to
# 0.79%.
#
# So no rail of an island carries more than max_drivers clock drivers
# (buffers of x12 or stronger whose output net is a clock net). While a
# rail carries more, the one farthest from the island's straps swaps
# places with a cell of the same outline that drives no clock net, on a
# row whose two rails each carry fewer than max_drivers, the one nearest
# the straps first. A swap keeps both cells' masters and connections and
# moves each by a few microns; each takes the other's orientation, which
# is its row's. Returns a dict of the moved instances by name; the caller
# routes their nets again. A driver that finds no partner stays, and the
# round says so.

source [file join [file dirname [info script]] geometry.tcl]

proc cmu_island_clock_driver {inst} {
  if {![regexp {^BUFx(12|16|24)f?_} [[$inst getMaster] getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# A cell's distance in x from the island's straps, in database units
proc cmu_island_reach {inst feed_x} {
  set box [$inst getBBox]
  return [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - $feed_x)}]
}

proc cmu_island_rail_swaps {block max_drivers} {
  global island_gaps column_gap island_bottom island_top
  set dbu [$block getDbUnitsPerMicron]
  set moved [dict create]
  set island 0
  foreach gap_x $island_gaps {
    set x0 [expr {round(($gap_x - $column_gap / 2) * $dbu)}]
    set x1 [expr {round(($gap_x + $column_gap / 2) * $dbu)}]
    set y0 [expr {round($island_bottom * $dbu)}]
    set y1 [expr {round($island_top * $dbu)}]

    # The island's feed: the M5 straps of the supply nets that cross it
    set straps {}
    foreach net [$block getNets] {
      if {[$net getSigType] ni {POWER GROUND}} {
        continue
      }
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} {
            continue
          }
          if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMin] <= $y0 && [$box yMax] >= $y1} {
            lappend straps [expr {([$box xMin] + [$box xMax]) / 2.0}]
          }
        }
      }
    }
    if {![llength $straps]} {
      utl::error FLW 980 "island_rails.tcl: no M5 supply strap crosses island $island"
    }
    set feed_x [expr {[tcl::mathop::+ {*}$straps] / double([llength $straps])}]

    # The island's cells, its clock drivers and the drivers on each rail,
    # a rail being a row edge
    set drivers {}
    set others {}
    set rail [dict create]
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      set cx [expr {([$box xMin] + [$box xMax]) / 2}]
      set cy [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$cx < $x0 || $cx > $x1 || $cy < $y0 || $cy > $y1} {
        continue
      }
      set master [$inst getMaster]
      if {[$master isBlock] || [$master getType] ne "CORE" || [$inst isFixed]} {
        continue
      }
      if {[cmu_island_clock_driver $inst]} {
        lappend drivers $inst
        foreach y [list [$box yMin] [$box yMax]] {
          dict lappend rail $y $inst
        }
      } else {
        lappend others $inst
      }
    }
    puts [format "close: island %d at x %.2f to %.2f um, straps at x %.2f um, %d clock drivers" \
      $island [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$feed_x / $dbu}] [llength $drivers]]
    dict for {y list} $rail {
      puts [format "close: island %d rail at y %.2f um: %d clock drivers %s" $island [expr {$y / double($dbu)}] \
        [llength $list] [lmap inst $list {$inst getName}]]
    }

    # Take drivers off each crowded rail, farthest from the straps first
    set movers {}
    foreach y [lsort -integer -decreasing [dict keys $rail]] {
      set ranked {}
      foreach inst [dict get $rail $y] {
        lappend ranked [list [cmu_island_reach $inst $feed_x] $inst]
      }
      set list [lmap entry [lsort -real -decreasing -index 0 $ranked] {lindex $entry 1}]
      while {[llength $list] > $max_drivers} {
        set inst [lindex $list 0]
        set list [lrange $list 1 end]
        lappend movers $inst
        set box [$inst getBBox]
        foreach edge [list [$box yMin] [$box yMax]] {
          dict set rail $edge [lsearch -all -inline -not -exact [dict get $rail $edge] $inst]
        }
      }
    }

    # Each mover swaps with the nearest cell to the straps of its outline
    # on a row with room on both rails
    foreach inst $movers {
      set master [$inst getMaster]
      set box [$inst getBBox]
      set best NULL
      set best_key {}
      foreach other $others {
        if {[dict exists $moved [$other getName]]} {
          continue
        }
        set other_master [$other getMaster]
        if {[$other_master getWidth] != [$master getWidth] || [$other_master getHeight] != [$master getHeight]} {
          continue
        }
        set other_box [$other getBBox]
        set room 1
        foreach edge [list [$other_box yMin] [$other_box yMax]] {
          if {[dict exists $rail $edge] && [llength [dict get $rail $edge]] >= $max_drivers} {
            set room 0
          }
        }
        if {!$room} {
          continue
        }
        set key [list [cmu_island_reach $other $feed_x] \
          [expr {abs([$other_box xMin] - [$box xMin]) + abs([$other_box yMin] - [$box yMin])}]]
        if {$best eq "NULL" || [lindex $key 0] < [lindex $best_key 0] ||
            ([lindex $key 0] == [lindex $best_key 0] && [lindex $key 1] < [lindex $best_key 1])} {
          set best $other
          set best_key $key
        }
      }
      if {$best eq "NULL"} {
        puts [format "close: island %d: clock driver %s stays at (%.2f, %.2f): no cell of its outline on a row with room" \
          $island [$inst getName] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
        continue
      }
      # The box follows its instance, so its edges are read before the swap
      set edges [list [[$best getBBox] yMin] [[$best getBBox] yMax]]
      lassign [$inst getLocation] ix iy
      lassign [$best getLocation] ox oy
      set orient [$inst getOrient]
      set other_orient [$best getOrient]
      $inst setOrient $other_orient
      $inst setLocation $ox $oy
      $best setOrient $orient
      $best setLocation $ix $iy
      $inst setPlacementStatus PLACED
      $best setPlacementStatus PLACED
      foreach edge $edges {
        dict lappend rail $edge $inst
      }
      puts [format "close: island %d: clock driver %s (%s) from (%.2f, %.2f) swaps with %s (%s) at (%.2f, %.2f)" \
        $island [$inst getName] [$master getName] [expr {$ix / double($dbu)}] [expr {$iy / double($dbu)}] \
        [$best getName] [[$best getMaster] getName] [expr {$ox / double($dbu)}] [expr {$oy / double($dbu)}]]
      dict set moved [$inst getName] $inst
      dict set moved [$best getName] $best
    }
    incr island
  }
  return $moved
}
