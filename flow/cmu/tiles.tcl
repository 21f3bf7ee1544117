# cmu tile placement

source [file join [file dirname [info script]] geometry.tcl]

# Find the tiles
set block [ord::get_db_block]
set tiles {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tile_master} {
    lappend tiles [$inst getName]
  }
}
if {[lsort $tiles] ne [lsort [dict keys $tile_sites]]} {
  utl::error FLW 925 "tiles.tcl: found tiles {[lsort $tiles]}, expected [dict keys $tile_sites]"
}

# Place each tile in its site. Mirroring keeps the tile's x, so its pins stay on the M5 tracks.
dict for {tile site} $tile_sites {
  lassign $site column row orient
  set x [lindex $column_x $column]
  set y [dict get $row_y $row]
  place_macro -macro_name $tile -location [list $x $y] -orientation $orient -exact
  [$block findInst $tile] setPlacementStatus FIRM
  puts [format "tiles.tcl: %s %s at (%.3f, %.3f)" $tile $orient $x $y]
}

# Keep cells out of the gaps between tiles and out of the margins beside
# them. The tiles leave the top no horizontal layer, so a cell there could
# reach the rest of the top only along its gap or margin, and global
# routing ran such nets across the tiles instead. The rows are cut rather
# than blocked, so that no tap or end cap stands there either. The gaps
# beside the shared slot and the channel keep their rows.
set right_x [lmap x $column_x {expr {$x + $tile_width}}]
set south_top [expr {$margin + $tile_height}]

# Keep two supply pitches of rows in the south margin under the pins of
# the tiles' scan chains, which enter tile 0 and leave tile 7, so that
# their port buffers stand at the pins and the nets cross the tile on M7.
# Without them, the buffer under tile 7 was legalized beside the shared
# slot, 145 um along the margin.
proc cmu_scan_island {tile_master tile_x pattern dbu} {
  set xs {}
  foreach mterm [$tile_master getMTerms] {
    if {[string match $pattern [$mterm getName]]} {
      set box [$mterm getBBox]
      lappend xs [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
    }
  }
  set centre [expr {$tile_x + ([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  return [list [expr {$centre - 5.4}] [expr {$centre + 5.4}]]
}
lassign [cmu_scan_island $tile_master [lindex $column_x 0] {scan_in*} $dbu] in_left in_right
lassign [cmu_scan_island $tile_master [lindex $column_x 5] {scan_out*} $dbu] out_left out_right
set keep_outs [list \
  [list 0 0 [lindex $column_x 0] $south_top] \
  [list [lindex $column_x 0] 0 $in_left $margin] \
  [list $in_right 0 [lindex $right_x 2] $margin] \
  [list [lindex $right_x 0] $margin [lindex $column_x 1] $south_top] \
  [list [lindex $right_x 1] $margin [lindex $column_x 2] $south_top] \
  [list [lindex $column_x 4] 0 $out_left $margin] \
  [list $out_right 0 [lindex $right_x 5] $margin] \
  [list [lindex $right_x 4] $margin [lindex $column_x 5] $south_top] \
  [list [lindex $right_x 5] 0 $die_width $south_top] \
  [list 0 $notch_y [lindex $column_x 0] $band_bottom] \
  [list [lindex $right_x 0] $notch_y [lindex $column_x 1] $island_bottom] \
  [list [lindex $right_x 0] $island_top [lindex $column_x 1] $band_bottom] \
  [list [lindex $right_x 1] $notch_y [lindex $column_x 2] $island_bottom] \
  [list [lindex $right_x 1] $island_top [lindex $column_x 2] $band_bottom] \
  [list [lindex $right_x 2] $notch_y $notch_x $band_bottom]]

# Cut each row around every keep-out that it crosses, keeping the pieces
# of at least ten sites
set cut 0
foreach area $keep_outs {
  lassign [lmap value $area {expr {round($value * $dbu)}}] x1 y1 x2 y2
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $y2 || [$box yMax] <= $y1 || [$box xMin] >= $x2 || [$box xMax] <= $x1} {
      continue
    }
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set row_left [$box xMin]
    set row_right [$box xMax]
    set row_y [$box yMin]
    odb::dbRow_destroy $row
    incr cut
    set pieces [list \
      [list $row_left [expr {min($row_right, $row_left + (($x1 - $row_left) / $site_width) * $site_width)}]] \
      [list [expr {max($row_left, $row_left + (($x2 - $row_left + $site_width - 1) / $site_width) * $site_width)}] $row_right]]
    set piece_index 0
    foreach piece $pieces {
      lassign $piece left right
      set sites [expr {($right - $left) / $site_width}]
      if {$sites >= 10} {
        odb::dbRow_create $block "${name}_[incr piece_index]" $site $left $row_y $orient HORIZONTAL $sites $site_width
      }
    }
  }
}
puts "tiles.tcl: $cut rows cut around [llength $keep_outs] keep-outs beside the tiles"

# The islands between the northern tiles (geometry.tcl) keep their rows
# for the climb's repeaters, which go in after global placement. A hard
# blockage keeps global placement's own cells out of them until then, and
# climb_repeaters.tcl removes it.
foreach gap_x $island_gaps {
  set island [odb::dbBlockage_create $block \
    [expr {round(($gap_x - $column_gap / 2) * $dbu)}] [expr {round($island_bottom * $dbu)}] \
    [expr {round(($gap_x + $column_gap / 2) * $dbu)}] [expr {round($island_top * $dbu)}]]
  puts [format "tiles.tcl: island of rows at x = %.3f um, y = %.3f to %.3f um" $gap_x $island_bottom $island_top]
}
