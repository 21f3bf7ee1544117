# cmu channel registers

source [file join [file dirname [info script]] geometry.tcl]

set block [ord::get_db_block]

# Sites for registers: band, x and how the site fills. The dispatcher's
# output register stands at the inner corner, so that both branches of the
# spine start there, and neighbouring stages stand at most 150 um apart.
# Tiles take their dispatch pins on the west half and their drain pins on
# the east half of the north edge, so each spine stage sits over the
# dispatch pins and each drain stage over the drain pins of the tiles that
# it serves, and the tiles' buses leave their pins straight into it.
set drain_x [expr {0.75 * $tile_width}]

# West and east ends of the tile's drn_data pins, from its LEF. The drain
# stages over the tiles of columns 0 to 2 spread bit by bit over that span,
# so that each tile's drain bus rises straight into its stage and only the
# stage's own bus runs along the channel beside the spine. Packed east of
# the pins, the corner stage drew both tiles' buses and its output across
# the spine at x = 229 to 231 um, where top-11's global route overflowed.
set drain_pins {}
foreach mterm [$tile_master getMTerms] {
  if {[string match {drn_data*} [$mterm getName]]} {
    set box [$mterm getBBox]
    lappend drain_pins [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]
  }
}
if {[llength $drain_pins] != 2 * 64} {
  utl::error FLW 930 "channel.tcl: the tile has [expr {[llength $drain_pins] / 2}] drn_data pins, not 64"
}
set drain_pins [lsort -real $drain_pins]
set drain_west [lindex $drain_pins 0]
set drain_east [lindex $drain_pins end]

# Start the FIFO store clear of the head's columns (about ten of them)
set fifo_store_x 20
set sites [dict create \
  dispatch [list channel [expr {$notch_x + 8}] centre name] \
  corner [list channel [expr {[lindex $column_x 2] + $drain_west}] spread bit [expr {[lindex $column_x 2] + $drain_east}]] \
  drain_middle [list channel [expr {[lindex $column_x 1] + $drain_west}] spread bit [expr {[lindex $column_x 1] + $drain_east}]] \
  drain_far [list channel [expr {[lindex $column_x 0] + $drain_west}] spread bit [expr {[lindex $column_x 0] + $drain_east}]] \
  west_middle [list channel [expr {[lindex $column_x 1] + $tile_width / 2}] centre name] \
  west_far [list channel [expr {[lindex $column_x 0] + $tile_width / 2}] centre name] \
  east_drain [list channel [expr {[lindex $column_x 4] + 20}] centre name] \
  east_near [list channel [expr {[lindex $column_x 4] + $tile_width / 2 + 4}] centre name] \
  east_far [list channel [expr {[lindex $column_x 5] + $tile_width / 2}] centre name] \
  band_entry [list north [expr {[lindex $column_x 0] + $drain_x}] centre name] \
  fifo_head [list north 1 start name] \
  fifo_store [list north $fifo_store_x spread bit [expr {$notch_x - $margin}]]]

# Registers by instance name: the first pattern that matches decides the
# site. The output FIFO's store spreads along the north band, one bit after
# another, because packed at the west end its own wiring overflowed the
# band. Its head, pointers and count stay together at the west edge beside
# the FFT pins, since fft_ready enables them within half a cycle.
set unit_sites {
  {u_dispatch/dsp_data*} dispatch
  {u_dispatch/dsp_valid*} dispatch
  {g_link[6].g_stage[1].u_stage/*} east_near
  {g_link[7].g_stage[1].u_stage/*} east_near
  {g_link[7].g_stage[2].u_stage/*} east_far
  {g_west[2].u_stage/*} west_far
  {g_link[*].g_stage[2].u_stage/*} west_far
  {u_drain_west2/*} drain_far
  {u_drain_band/*} band_entry
  {g_west[1].u_stage/*} west_middle
  {g_link[*].g_stage[1].u_stage/*} west_middle
  {u_drain_west1/*} drain_middle
  {u_return_stage/*} west_middle
  {u_drain_corner/*} corner
  {u_drain_east/*} east_drain
  {g_east[1].u_stage/*} east_near
  {g_east[2].u_stage/*} east_far
  {u_output_fifo/u_queue/entries*} fifo_store
  {u_output_fifo/*} fifo_head
}

# Word width of the FIFO store, from the queue's output register. The
# store is one packed vector, so its flops carry the flat index of each
# bit, entry after entry.
set store_width 0
foreach inst [$block getInsts] {
  if {[regexp {^u_output_fifo/u_queue/out_data\[(\d+)\]} [string map {\\ {}} [$inst getName]] -> bit]} {
    set store_width [expr {max($store_width, $bit + 1)}]
  }
}
if {!$store_width} {
  utl::error FLW 928 "channel.tcl: no output register in the FIFO queue"
}

# Collect each site's registers with their sort keys: the pattern, then
# the bit index for a bit-ordered site, then the name
set members [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  foreach {pattern site} $unit_sites {
    if {[string match [string map {[ \\[ ] \\]} $pattern] $name]} {
      set bit 0
      if {[lindex [dict get $sites $site] 3] eq "bit"} {
        regexp {\[(\d+)\][^\[]*$} $name -> bit
        set bit [expr {$bit % $store_width}]
      }
      dict lappend members $site [list [lsearch -exact $unit_sites $pattern] $bit $name $inst]
      break
    }
  }
}

# Rows of each band that run its whole length, every other one, so that
# the registers leave room for their inverters, buffers and muxes. The
# tiles' halos cut the band's outer rows into pieces, which stay out.
proc cmu_band_rows {block bottom top left right} {
  set dbu [$block getDbUnitsPerMicron]
  set rows {}
  set used 0
  foreach row [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} [$block getRows]] {
    set box [$row getBBox]
    if {[$box yMin] >= round($bottom * $dbu) && [$box yMax] <= round($top * $dbu)
        && [$box xMin] <= round($left * $dbu) && [$box xMax] >= round($right * $dbu)} {
      if {[incr used] % 2 == 1} {
        lappend rows $row
      }
    }
  }
  return $rows
}
set band_rows [dict create \
  channel [cmu_band_rows $block $channel_bottom $channel_top 1 [expr {$notch_x + 1}]] \
  north [cmu_band_rows $block $band_bottom $band_top 1 [expr {$notch_x - 1}]]]
dict for {band rows} $band_rows {
  if {![llength $rows]} {
    utl::error FLW 927 "channel.tcl: the $band band has no rows"
  }
}

# Cells that already stand in those rows, such as taps
set taken [dict create]
dict for {band rows} $band_rows {
  foreach row $rows {
    dict set taken $row {}
  }
}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    set box [$inst getBBox]
    foreach row [dict keys $taken] {
      if {[$box yMin] < [[$row getBBox] yMax] && [$box yMax] > [[$row getBBox] yMin]} {
        dict lappend taken $row [list [$box xMin] [$box xMax]]
      }
    }
  }
}

# Fill each site column by column, one site apart, centred on its x,
# starting there, or spread evenly from there to the given end, and fix the
# registers for global placement
dict for {site entries} $members {
  lassign [dict get $sites $site] band site_x align order site_end
  set rows [dict get $band_rows $band]
  set entries [lsort -dictionary -index 2 $entries]
  set entries [lsort -integer -index 1 $entries]
  set entries [lsort -integer -index 0 $entries]
  set site_width [[[lindex $rows 0] getSite] getWidth]
  set cell_width 0
  foreach entry $entries {
    set cell_width [expr {max($cell_width, [[[lindex $entry 3] getMaster] getWidth])}]
  }
  set columns [expr {int(ceil(double([llength $entries]) / [llength $rows]))}]
  set pitch [expr {$cell_width + $site_width}]
  if {$align eq "spread"} {
    set spread [expr {(round($site_end * $dbu) - round($site_x * $dbu) - $cell_width) / max($columns - 1, 1)}]
    set pitch [expr {max($pitch, $spread - $spread % $site_width)}]
  }
  set left [expr {round($site_x * $dbu)}]
  if {$align eq "centre"} {
    set left [expr {$left - $columns * $pitch / 2}]
  }
  set row_left [[[lindex $rows 0] getBBox] xMin]
  set left [expr {max($left, $row_left)}]
  set left [expr {$left + ($site_width - ($left - $row_left) % $site_width) % $site_width}]
  set index 0
  for {set column 0} {$index < [llength $entries]} {incr column} {
    foreach row $rows {
      if {$index >= [llength $entries]} {
        break
      }
      set inst [lindex $entries $index 3]
      set width [[$inst getMaster] getWidth]
      set row_left [[$row getBBox] xMin]
      set x [expr {$left + $column * $pitch}]
      set clash 1
      while {$clash} {
        set clash 0
        foreach span [dict get $taken $row] {
          if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
            set x [expr {$row_left + int(ceil(double([lindex $span 1] - $row_left) / $site_width)) * $site_width}]
            set clash 1
          }
        }
      }
      $inst setOrient [$row getOrient]
      $inst setLocation $x [[$row getBBox] yMin]
      $inst setPlacementStatus FIRM
      dict lappend taken $row [list $x [expr {$x + $width}]]
      incr index
    }
  }
  puts [format "channel.tcl: %d registers in %s from x = %.3f um, %d columns %.3f um apart" \
    [llength $entries] $site [expr {double($left) / $dbu}] $column [expr {double($pitch) / $dbu}]]
}
foreach site [dict keys $sites] {
  if {![dict exists $members $site]} {
    utl::error FLW 929 "channel.tcl: no register for the site $site"
  }
}
