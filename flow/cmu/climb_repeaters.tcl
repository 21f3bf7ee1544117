# cmu repeaters on the climb from the channel to the north band
#
# A net that a cell below the northern row drives to cells in the north
# band only has to pass a northern tile, whose abstract blocks every routing layer,
# so it climbs through the gap beside the tile. In top-13 the drain's 66
# bits from u_drain_west2 to u_drain_band climbed so about 170 um with no
# repeater and reached the band at 0.50 ns of slew against 0.32 ns: the
# placement's estimate runs straight across the tile and the repair saw no
# fault. Each such net gets one repeater in the island of rows in the
# nearest gap, at the middle of the northern row's height, before the scan
# chains are stitched.

source [file join [file dirname [info script]] geometry.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Open the islands of rows in the gaps east of the northern tiles of
# columns 0 and 1 (geometry.tcl), which global placement kept clear
set gaps $island_gaps
set opened 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box yMin] == round($island_bottom * $dbu) && [$box yMax] == round($island_top * $dbu)} {
    odb::dbBlockage_destroy $blockage
    incr opened
  }
}
if {$opened != [llength $gaps]} {
  utl::error FLW 967 "climb_repeaters.tcl: found $opened island blockages, expected [llength $gaps]"
}

proc cmu_centre_y {inst dbu} {
  set box [$inst getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc cmu_centre_x {inst dbu} {
  set box [$inst getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
}

set climbs {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} {
    continue
  }
  set driver NULL
  set loads {}
  set load_x 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {$driver eq "NULL" || ![llength $loads] || [[$driver getMaster] isBlock]} {
    continue
  }
  # Drivers anywhere below the northern row: global placement leaves some
  # of its own buffers a little south of the channel
  if {[cmu_centre_y $driver $dbu] > $notch_y} {
    continue
  }
  set in_band 1
  foreach iterm $loads {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || [cmu_centre_y $inst $dbu] < $band_bottom} {
      set in_band 0
      break
    }
    set load_x [expr {$load_x + [cmu_centre_x $inst $dbu] / [llength $loads]}]
  }
  if {!$in_band} {
    continue
  }
  set middle [expr {([cmu_centre_x $driver $dbu] + $load_x) / 2.0}]
  # Nets past the notch's west edge reach the band without a tile in the way
  if {$middle > [lindex $column_x 2] + $tile_width} {
    continue
  }
  lappend climbs [list $net $middle]
}
if {![llength $climbs]} {
  utl::error FLW 966 "climb_repeaters.tcl: no net climbs from the channel to the north band"
}

# One repeater a net, in the island of the nearest gap: four columns 1.2 um
# apart, one row after another from the island's foot
set columns 4
set index 0
set per_gap [dict create]
foreach climb $climbs {
  lassign $climb net middle
  set gap_x [lindex $gaps 0]
  foreach x $gaps {
    if {abs($x - $middle) < abs($gap_x - $middle)} {
      set gap_x $x
    }
  }
  dict incr per_gap $gap_x
  set slot [expr {[dict get $per_gap $gap_x] - 1}]
  if {$slot >= $columns * $island_rows} {
    utl::error FLW 968 "climb_repeaters.tcl: more climbing nets than the island at x = $gap_x holds"
  }
  set x [expr {$gap_x + 1.2 * ($slot % $columns - ($columns - 1) / 2.0) - 0.189}]
  set y [expr {$island_bottom + 0.27 * ($slot / $columns)}]
  # Every load of the net lies in the band, so the repeater takes them all
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [$net getName] -location [list $x $y] \
    -buffer_name climb_repeater_$index
  incr index
}
dict for {x count} $per_gap {
  puts [format "climb_repeaters.tcl: %d repeaters in the gap at x = %.3f um" $count $x]
}
