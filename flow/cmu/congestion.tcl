# cmu congestion in the channel and strip

# Read the newer of the legal and the global placement
source $::env(SCRIPTS_DIR)/load.tcl
set legal $::env(RESULTS_DIR)/3_5_place_dp.odb
set global $::env(RESULTS_DIR)/3_3_place_gp.odb
if {[file exists $legal] && [file mtime $legal] >= [file mtime $global]} {
  load_design 3_5_place_dp.odb 2_floorplan.sdc
} else {
  load_design 3_3_place_gp.odb 2_floorplan.sdc
}
source [file join [file dirname [info script]] geometry.tcl]

# Route globally as the flow will, and keep going where it overflows. The
# clocks stay out: before the tree each is one net to thousands of pins,
# which the tree will split and route on its own layers. Rip-up stops after
# ten rounds, because each later round takes minutes at this size while a
# hot spot remains elsewhere.
source $::env(FASTROUTE_TCL)
source [file join [file dirname [info script]] routing_layers.tcl]
set report [file join $::env(REPORTS_DIR) congestion.rpt]
global_route -allow_congestion -skip_large_fanout_nets 1000 -congestion_iterations 10 -verbose \
  -congestion_report_file $report

# Bands of the floorplan, in um: the channel west of the inner corner, the
# strip east of it, the shared slot and the north band
set bands [dict create \
  channel [list 0 $channel_bottom $notch_x $channel_top] \
  strip [list $notch_x $channel_bottom $die_width $channel_top] \
  slot [list $slot_left $slot_bottom $slot_right $slot_top] \
  band [list 0 $band_bottom $notch_x $band_top]]

# Sum the overflow of each congested box into the bands that it touches
set totals [dict create channel 0 strip 0 slot 0 band 0 elsewhere 0]
set overflow 0
set file [open $report]
while {[gets $file line] >= 0} {
  if {[regexp {overflow:\s*(\d+)} $line -> value]} {
    set overflow $value
  }
  if {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x1 y1 x2 y2]} {
    set band elsewhere
    dict for {name box} $bands {
      lassign $box left bottom right top
      if {$x1 < $right && $x2 > $left && $y1 < $top && $y2 > $bottom} {
        set band $name
        break
      }
    }
    dict incr totals $band $overflow
  }
}
close $file

dict for {band total} $totals {
  puts "congestion: overflow $total in the $band"
}
if {[dict get $totals channel] || [dict get $totals strip]} {
  puts "congestion: FAIL: the channel or the strip overflows"
  exit 1
}
puts "congestion: pass: no overflow in the channel and the strip"
