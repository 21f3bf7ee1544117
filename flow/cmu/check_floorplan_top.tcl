# cmu floorplan check

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]

# Outline: the bounding box less its northeast quarter
set points [[$block getDieAreaPolygon] getPoints]
set corners {}
for {set i 0} {$i < [$points size]} {incr i} {
  set point [$points get $i]
  lappend corners [list [$point x] [$point y]]
}
set corners [lsort -unique $corners]
set die [$block getDieArea]
set width [$die dx]
set height [$die dy]
set notch_x [expr {[$die xMin] + $width / 2}]
set notch_y [expr {[$die yMin] + $height / 2}]
set expected [lsort -unique [list \
  [list [$die xMin] [$die yMin]] [list [$die xMax] [$die yMin]] [list [$die xMax] $notch_y] \
  [list $notch_x $notch_y] [list $notch_x [$die yMax]] [list [$die xMin] [$die yMax]]]]
set area [expr {([microns $width] * [microns $height]) * 0.75}]
check [expr {$width % 2 == 0 && $height % 2 == 0 && $corners eq $expected}] \
  [format "die %.3f x %.3f um less the northeast quarter (%.3f x %.3f um), %.0f um2, corners %s" \
    [microns $width] [microns $height] [microns [expr {$width / 2}]] [microns [expr {$height / 2}]] $area \
    [lmap corner $corners { format (%.3f,%.3f) [microns [lindex $corner 0]] [microns [lindex $corner 1]] }]]

# Tiles: eight, the northern row mirrored about x, the southern row upright, none rotated
set tiles [dict create]
foreach inst [macro_insts] {
  if {[[$inst getMaster] getName] eq "cmu_tile"} {
    dict set tiles [$inst getName] $inst
  }
}
check [expr {[lsort [dict keys $tiles]] eq {u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6 u_tile7}}] \
  "tiles [lsort [dict keys $tiles]]"
dict for {name inst} $tiles {
  set box [$inst getBBox]
  set north [expr {[$box yMin] >= $notch_y}]
  set wanted [expr {$north ? "MX" : "R0"}]
  check [expr {[$inst getOrient] eq $wanted && [$inst isFixed]}] \
    "$name fixed in the [expr {$north ? "northern" : "southern"}] row, [$inst getOrient], $wanted expected"
}

# Placement: no cell in the notch. Global placement can leave a few there,
# which detailed placement moves into the rows.
set intruders {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$inst isPlaced] && [$box xMax] > $notch_x && [$box yMax] > $notch_y} {
    lappend intruders [$inst getName]
  }
}
check [expr {![llength $intruders]}] "[llength $intruders] cells in the notch: [lrange $intruders 0 3]"

# Channel, strip and the gaps between tiles: at most 10 um wide
set limit [expr {round(10.0 * $dbu)}]
set widest 0
set gaps {}
dict for {name inst} $tiles {
  set box [$inst getBBox]
  set east_gap {}
  set north_gap {}
  dict for {other other_inst} $tiles {
    set other_box [$other_inst getBBox]
    if {$other ne $name && [$other_box yMin] == [$box yMin] && [$other_box xMin] > [$box xMax]} {
      lappend east_gap [expr {[$other_box xMin] - [$box xMax]}]
    }
    if {$other ne $name && [$other_box xMin] == [$box xMin] && [$other_box yMin] > [$box yMax]} {
      lappend north_gap [expr {[$other_box yMin] - [$box yMax]}]
    }
  }
  # Tiles east of the inner corner face the notch's south edge across the strip
  if {[$box yMax] < $notch_y && [$box xMin] >= $notch_x} {
    lappend north_gap [expr {$notch_y - [$box yMax]}]
  }
  foreach gap $north_gap {
    lappend gaps "$name north [format %.3f [microns $gap]]"
    set widest [expr {max($widest, $gap)}]
  }
  # The shared slot, a tile wide, is no channel
  if {[llength $east_gap] && [tcl::mathfunc::min {*}$east_gap] < [$box getDX]} {
    set gap [tcl::mathfunc::min {*}$east_gap]
    lappend gaps "$name east [format %.3f [microns $gap]]"
    set widest [expr {max($widest, $gap)}]
  }
}
check [expr {[llength $gaps] >= 10 && $widest <= $limit}] \
  "channel, strip and tile gaps at most 10 um, widest [format %.3f [microns $widest]] um ([llength $gaps] gaps)"

# Pins by interface and edge
proc pin_boxes {pattern} {
  set boxes {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
          lappend boxes [list [$bterm getName] $box]
        }
      }
    }
  }
  return $boxes
}
proc check_edge {label patterns test} {
  set count 0
  set misplaced {}
  foreach pattern $patterns {
    foreach entry [pin_boxes $pattern] {
      lassign $entry name box
      incr count
      if {![apply [list {box layer} $test] $box [$box getTechLayer]]} {
        lappend misplaced $name
      }
    }
  }
  check [expr {$count > 0 && ![llength $misplaced]}] "$count $label, misplaced: [lrange $misplaced 0 7]"
}
set test_router [format {expr {[$box yMax] == %d && [$box xMin] >= %d && [$box xMax] <= %d && [$layer getDirection] eq "VERTICAL"}} \
  $notch_y $notch_x [$die xMax]]
check_edge "router pins on the notch's south edge, on vertical layers" {rtr_*} $test_router
check_edge "FFT pins on the west edge" {fft_*} [format {expr {[$box xMin] == %d}} [$die xMin]]
check_edge "AXI4-Lite, clock, reset and test pins on the south edge" \
  {axil_* clk aclk rst_n scan_* test_mode} [format {expr {[$box yMin] == %d}} [$die yMin]]

# Routing layers: signals up to M7, supplies up to M9
proc routing_level {name} {
  return [[[[ord::get_db] getTech] findLayer $name] getRoutingLevel]
}
check [expr {$::env(MAX_ROUTING_LAYER) eq "M7"}] "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), M7 expected"
set above {}
foreach bterm [$block getBTerms] {
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  set limit_level [routing_level [expr {$supply ? "M9" : "M7"}]]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $limit_level} {
        lappend above [$bterm getName]
      }
    }
  }
}
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  set limit_level [routing_level [expr {$supply ? "M9" : "M7"}]]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $limit_level} {
        lappend above [$net getName]
      }
    }
  }
  if {[wire_top_level $net] > $limit_level} {
    lappend above [$net getName]
  }
}
check [expr {![llength $above]}] "signals at M7 and below, supplies at M9 and below, above: [lrange [lsort -unique $above] 0 7]"

# Spine stages: registers in the channel band, each stage within 150 um of the one before
proc register_centre {pattern} {
  set xs {}
  set ys {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isSequential] && [string match $pattern [string map {\\ {}} [$inst getName]]]} {
      set box [$inst getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if {![llength $xs]} {
    return {}
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] \
    [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
}
set band_low [expr {$notch_y - round(10.0 * $dbu)}]
foreach {stage previous} {
  {g_west\[1\].u_stage/*} {u_dispatch/dsp_data*}
  {g_west\[2\].u_stage/*} {g_west\[1\].u_stage/*}
  {g_east\[1\].u_stage/*} {u_dispatch/dsp_data*}
  {g_east\[2\].u_stage/*} {g_east\[1\].u_stage/*}
} {
  set here [register_centre $stage]
  set before [register_centre $previous]
  if {![llength $here] || ![llength $before]} {
    check 0 "spine stage $stage after $previous: no registers"
    continue
  }
  lassign $here x y low high
  set distance [expr {abs($x - [lindex $before 0]) + abs($y - [lindex $before 1])}]
  check [expr {$low >= $band_low && $high <= $notch_y && $distance <= round(150.0 * $dbu)}] \
    [format "spine stage %s in the channel, %.1f um from %s" [string map {\\ {}} $stage] [microns $distance] [string map {\\ {}} $previous]]
}
