# Legalizing and routing again after a repair on routed wires, shared by
# the ECO stage and the top's route repair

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
# them all again on their global routes, and return how many. On the top,
# routing only the nets whose pins had changed (602 of them) read 90,998
# violations a tenth into the detailed router's first pass and 614,890 at
# four tenths, as three such attempts on top-13 had; a route from the
# global routes reads about 600 at that point (runs/top-15).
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
