# cmu global routing capacity

# Keep small margins for pin access over the channel, the strip and the
# band, whose few cells are registers and buffers and whose buses run as
# long straight wires. With the platform's quarter of every layer, and
# then with 0.15 on M4 to M7, the channel still overflowed beside the
# inner corner by one track in a column of global-routing cells.
set_global_routing_layer_adjustment M2-M3 0.15
set_global_routing_layer_adjustment M4-M7 0.05

# The shared slot has no region adjustment of its own. Its regions (a
# larger margin over the slot, the channel's over its northwest corner)
# left a column or row of global-routing cells with 3 horizontal tracks
# along each region edge, and on top-16's placement global routing with
# them still overflowed after 26 extra rounds, whether the edges lay where
# top-14 had them or on the router's grid. Without them the same placement
# converged after 10 rounds, each variant routed alone on top-16's tree
# (runs/top-16).
