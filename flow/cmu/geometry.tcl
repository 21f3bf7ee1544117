# cmu floorplan geometry

# Every position is a multiple of the 0.048 um pitch of the M4 and M5
# tracks, so each tile's M5 pins land on the top's tracks.
set track_grid 0.048
set margin 4.032
set minimum_gap 8.0

# The channel and the strip carry every horizontal net of the top on M2, M4
# and M6, so they take the full 10 um that the specification allows.
set minimum_channel 9.95

# Tile outline from its LEF
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set tile_master [[ord::get_db] findMaster cmu_tile]
if {$tile_master eq "NULL"} {
  utl::error FLW 921 "geometry.tcl: no LEF macro cmu_tile"
}
set tile_width [expr {double([$tile_master getWidth]) / $dbu}]
set tile_height [expr {double([$tile_master getHeight]) / $dbu}]

# Pitches of the columns and rows
set column_pitch [expr {ceil(($tile_width + $minimum_gap) / $track_grid - 1e-6) * $track_grid}]
set row_pitch [expr {ceil(($tile_height + $minimum_channel) / $track_grid - 1e-6) * $track_grid}]
set column_gap [expr {$column_pitch - $tile_width}]
set channel_gap [expr {$row_pitch - $tile_height}]

# Six columns and two rows. The notch's south edge meets the northern row,
# so the band above it is the margin plus a gap and the notch is exactly a
# quarter of the bounding box.
set die_width [expr {2 * $margin + 5 * $column_pitch + $tile_width}]
set die_height [expr {2 * ($margin + $row_pitch)}]
set notch_x [expr {$die_width / 2}]
set notch_y [expr {$margin + $row_pitch}]
set die_area [expr {$die_width * $die_height - ($die_width - $notch_x) * ($die_height - $notch_y)}]

set column_x {}
for {set column 0} {$column < 6} {incr column} {
  lappend column_x [expr {$margin + $column * $column_pitch}]
}
set row_y [dict create south $margin north $notch_y]

# Tile sites: column, row and orientation. The northern row is mirrored
# about x so that its pins face the channel.
set tile_sites {
  u_tile0 {0 south R0}
  u_tile1 {1 south R0}
  u_tile2 {2 south R0}
  u_tile3 {0 north MX}
  u_tile4 {1 north MX}
  u_tile5 {2 north MX}
  u_tile6 {4 south R0}
  u_tile7 {5 south R0}
}

# Shared logic in the fourth column of the southern row
set slot_left [lindex $column_x 3]
set slot_right [expr {$slot_left + $tile_width}]
set slot_bottom $margin
set slot_top [expr {$margin + $tile_height}]

# Channel west of the inner corner and strip east of it, one band at mid-height
set channel_bottom $slot_top
set channel_top $notch_y

# North band above the northern row, west of the notch
set band_bottom [expr {$notch_y + $tile_height}]
set band_top $die_height

# Islands of rows at mid-height in the gaps between the northern tiles of
# columns 0 to 2, for the repeaters of nets and clock branches that climb
# from the channel to the north band. The gaps' rows are cut (tiles.tcl),
# so that without the islands such a repeater was legalized into the
# channel or the band, at one end of a 165 um climb (top-14). An island of
# 24 rows holds four columns of repeaters in each row.
set island_rows 24
set island_centre [expr {$notch_y + $tile_height / 2}]
set island_bottom [expr {$island_centre - $island_rows * 0.27 / 2}]
set island_top [expr {$island_centre + $island_rows * 0.27 / 2}]
set island_gaps {}
foreach column {0 1} {
  lappend island_gaps [expr {[lindex $column_x $column] + $tile_width + $column_gap / 2}]
}
