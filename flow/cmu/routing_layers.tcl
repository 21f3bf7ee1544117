# cmu global routing capacity

source [file join [file dirname [info script]] geometry.tcl]

# Keep small margins for pin access over the channel, the strip and the
# band, whose few cells are registers and buffers and whose buses run as
# long straight wires. With the platform's quarter of every layer, and
# then with 0.15 on M4 to M7, the channel still overflowed beside the
# inner corner by one track in a column of global-routing cells.
set_global_routing_layer_adjustment M2-M3 0.15
set_global_routing_layer_adjustment M4-M7 0.05

# Give back the platform's margin over the shared slot, whose logic is
# dense. A region's adjustment scales what the layer's adjustment left.
# The slot's northwest corner keeps the channel's margins: there the
# dispatcher's queue rises into the dispatch stage in the channel and its
# buses turn west, and it was the last place to converge, with top-13's
# boxes at round 20 and 4 boxes still over at round 50 in a rehearsal on
# the placed tile's views, all at x = 260 to 300 um and y = 100 to 166 um.
set corner_right [expr {$slot_left + 45}]
set corner_bottom [expr {$slot_top - 70}]
foreach {layer adjustment} {M2 0.1 M3 0.1 M4 0.2 M5 0.2 M6 0.2 M7 0.2} {
  set_global_routing_region_adjustment [list $corner_right $slot_bottom $slot_right $slot_top] \
    -layer $layer -adjustment $adjustment
  set_global_routing_region_adjustment [list $slot_left $slot_bottom $corner_right $corner_bottom] \
    -layer $layer -adjustment $adjustment
}

