# Moves of a level's ECO move list (eco_stage.tcl)
#
# Each entry of moves: instance, its master and lower left corner in um in
# the frozen database, and the x and y in um that the legalizer starts
# from. An entry whose instance is missing, has another master or stands
# elsewhere in the frozen database stops the stage, since the names come
# from the repair of one build and a rebuild may give them to other cells.
# Returns a dict of the moved instances by name.
proc eco_apply_moves {block moves} {
  set dbu [$block getDbUnitsPerMicron]
  set moved [dict create]
  foreach move $moves {
    lassign $move name master x0 y0 x y
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 982 "eco: the move list names $name, which the frozen database lacks"
    }
    set box [$inst getBBox]
    set frozen_x [expr {double([$box xMin]) / $dbu}]
    set frozen_y [expr {double([$box yMin]) / $dbu}]
    set frozen_master [[$inst getMaster] getName]
    if {$frozen_master ne $master
        || abs($frozen_x - $x0) > 0.001 || abs($frozen_y - $y0) > 0.001} {
      utl::error FLW 983 [format "eco: the move list expects %s as %s at (%.3f, %.3f), the frozen database holds %s at (%.3f, %.3f)" \
        $name $master $x0 $y0 $frozen_master $frozen_x $frozen_y]
    }
    puts [format "eco: move %s from (%.3f, %.3f) to (%.3f, %.3f)" $name $frozen_x $frozen_y $x $y]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    dict set moved $name $inst
  }
  return $moved
}
