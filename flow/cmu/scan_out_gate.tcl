# Gate each scan_out port with test_mode
#
# The scan stitch (flow/scan_stitch.tcl) drives scan_out[k] from the last
# flop of chain k, where the RTL drives 0. Outside test mode the port then
# shows that flop, and five of the top's six chains end on registers that
# take no reset, so the port stays unknown after reset until the register
# is first loaded (the four-state reset run on the routed netlists). Each
# port therefore gets an AND2 here: A from the chain, B from test_mode, so
# that scan_out is 0 whenever test_mode is 0, as in the RTL, and shows the
# chain when test_mode is 1 (mode shift).
#
# B comes from a branch of test_mode of its own: a buffer beside the
# test_mode port, then a buffer at each group of gates, in order of
# distance, with repeaters between so that no hop is longer than
# CMU_GATE_HOP um. On top-19 the gates took B from the buffered test_mode
# net that feeds the tiles, whose nearest driver stood 130 to 290 um from
# them: the net grew by that much, its new loads read 392 to 496 ps of slew
# against the 320 ps limit on the extracted routes, and its routing again
# crossed the channel between the tile rows. The branch leaves that net as
# it was routed.
#
# The gate goes in at the start of the closing round, on the routed top,
# and not at the stitch, so that the synthesis, placement, tree and route
# stay those that the closing round was tuned on; the round legalizes the
# six gates with its other new cells and routes again only their nets.
# Only the top's ports are gated: the tile's chains leave the block through
# them alone.
#
# The caller reads the database and records each cell's master first, so
# that the gates count as added cells.

proc cmu_gate_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc cmu_gate_scan_outputs {block master_name buffer_name {hop_um 80}} {
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 980 "scan_out_gate.tcl: no master $master_name"
  }
  set buffer_master [[ord::get_db] findMaster $buffer_name]
  if {$buffer_master eq "NULL"} {
    utl::error FLW 986 "scan_out_gate.tcl: no master $buffer_name"
  }
  set mode_port [$block findBTerm test_mode]
  if {$mode_port eq "NULL" || [$mode_port getNet] eq "NULL"} {
    utl::error FLW 981 "scan_out_gate.tcl: no test_mode port with a net"
  }
  set gates {}

  foreach bterm [$block getBTerms] {
    if {![string match {scan_out*} [$bterm getName]]} {
      continue
    }
    set port_net [$bterm getNet]
    if {$port_net eq "NULL"} {
      utl::error FLW 982 "scan_out_gate.tcl: [$bterm getName] has no net"
    }
    set index [regsub -all {[^0-9]} [$bterm getName] {}]
    if {[$block findInst "scan_out_gate_$index"] ne "NULL"} {
      utl::error FLW 983 "scan_out_gate.tcl: [$bterm getName] is already gated"
    }
    set gated_name "scan_out_gated_$index"
    if {[$block findNet $gated_name] ne "NULL"} {
      utl::error FLW 987 "scan_out_gate.tcl: a net $gated_name exists already"
    }
    set driver NULL
    set loads 0
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        incr loads
      }
    }
    set gate [odb::dbInst_create $block $master "scan_out_gate_$index"]
    set gated_net [odb::dbNet_create $block $gated_name]
    $gated_net setSigType SIGNAL

    # The port must stay behind a buffer (the sign-off's port_buffers item
    # failed on top-19's fifth closing round, whose gates drove the ports).
    # Where the port's buffer drives the port alone, the gate goes ahead of
    # it, beside it, and the port's net stays as routed. Where the port's
    # net also feeds logic, the gate takes that net and a new port buffer
    # stands between the gate and the port.
    if {$driver ne "NULL" && $loads == 0 && [string match BUF* [[$driver getMaster] getName]]} {
      set input [$driver findITerm A]
      set chain_net [$input getNet]
      $input disconnect
      [$gate findITerm A] connect $chain_net
      [$gate findITerm Y] connect $gated_net
      $input connect $gated_net
      lassign [cmu_gate_centre [$driver getBBox]] px py
      set how "ahead of its port buffer [$driver getName]"
    } else {
      # A net named after the port is renamed, since the netlist would
      # otherwise write it as the port and give the port two drivers.
      set chain_net $port_net
      if {[$chain_net getName] eq [$bterm getName]} {
        if {![$chain_net rename "scan_out_chain_$index"]} {
          utl::error FLW 985 "scan_out_gate.tcl: could not rename net [$chain_net getName]"
        }
      }
      set port_net_name [$bterm getName]
      if {[$block findNet $port_net_name] ne "NULL"} {
        set port_net_name "scan_out_port_$index"
      }
      set new_port_net [odb::dbNet_create $block $port_net_name]
      $new_port_net setSigType SIGNAL
      $bterm disconnect
      $bterm connect $new_port_net
      [$gate findITerm A] connect $chain_net
      [$gate findITerm Y] connect $gated_net
      set port_buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
      [$port_buffer findITerm A] connect $gated_net
      [$port_buffer findITerm Y] connect $new_port_net
      lassign [cmu_gate_centre [[lindex [$bterm getBPins] 0] getBBox]] px py
      $port_buffer setLocation $px $py
      $port_buffer setPlacementStatus PLACED
      set how "with a new port buffer [$port_buffer getName]"
    }
    $gate setLocation $px $py
    $gate setPlacementStatus PLACED
    lappend gates [list $gate $px $py]
    puts [format "scan_out_gate: %s from %s gated %s at (%.2f, %.2f)" \
      [$bterm getName] [$chain_net getName] $how [expr {double($px) / $dbu}] [expr {double($py) / $dbu}]]
  }
  if {![llength $gates]} {
    utl::error FLW 984 "scan_out_gate.tcl: no scan_out port"
  }
  cmu_gate_mode_branch $block $mode_port $gates $buffer_master [expr {round($hop_um * $dbu)}]
  return [llength $gates]
}

# A buffer of the branch at (x, y) in database units, driven from net in
proc cmu_gate_branch_buffer {block master name in x y} {
  set buffer [odb::dbInst_create $block $master $name]
  set out [odb::dbNet_create $block "${name}_net"]
  $out setSigType SIGNAL
  [$buffer findITerm A] connect $in
  [$buffer findITerm Y] connect $out
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  return $out
}

# The gates' test_mode branch: a buffer at the port, then one at each group
# of gates (gates within a hop of the group's first), nearest first, with
# repeaters spaced evenly where two stops lie more than a hop apart
proc cmu_gate_mode_branch {block mode_port gates master hop} {
  set dbu [$block getDbUnitsPerMicron]
  lassign [cmu_gate_centre [[lindex [$mode_port getBPins] 0] getBBox]] x y
  set order {}
  foreach entry $gates {
    lassign $entry gate gx gy
    lappend order [list [expr {abs($gx - $x) + abs($gy - $y)}] $entry]
  }
  set groups {}
  foreach item [lsort -integer -index 0 $order] {
    set entry [lindex $item 1]
    lassign $entry gate gx gy
    set placed 0
    for {set i 0} {$i < [llength $groups]} {incr i} {
      lassign [lindex [lindex $groups $i] 0] first fx fy
      if {abs($gx - $fx) + abs($gy - $fy) <= $hop / 4} {
        lset groups $i [concat [lindex $groups $i] [list $entry]]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend groups [list $entry]
    }
  }
  set net [cmu_gate_branch_buffer $block $master scan_out_mode_0 [$mode_port getNet] $x $y]
  puts [format "scan_out_gate: test_mode branch from scan_out_mode_0 at (%.2f, %.2f)" \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  set count 1
  foreach group $groups {
    set gx 0.0
    set gy 0.0
    foreach entry $group {
      cmu_gate_sum gx gy $entry
    }
    set gx [expr {$gx / [llength $group]}]
    set gy [expr {$gy / [llength $group]}]
    set distance [expr {abs($gx - $x) + abs($gy - $y)}]
    set hops [expr {max(1, int(ceil(double($distance) / $hop)))}]
    for {set k 1} {$k <= $hops} {incr k} {
      set bx [expr {$x + ($gx - $x) * $k / $hops}]
      set by [expr {$y + ($gy - $y) * $k / $hops}]
      set net [cmu_gate_branch_buffer $block $master scan_out_mode_$count $net $bx $by]
      puts [format "scan_out_gate: scan_out_mode_%d at (%.2f, %.2f)%s" $count \
        [expr {$bx / $dbu}] [expr {$by / $dbu}] [expr {$k < $hops ? ", a repeater" : ""}]]
      incr count
    }
    foreach entry $group {
      set gate [lindex $entry 0]
      [$gate findITerm B] connect $net
      puts "scan_out_gate: [$gate getName] B from [$net getName]"
    }
    set x $gx
    set y $gy
  }
}

proc cmu_gate_sum {xname yname entry} {
  upvar $xname gx $yname gy
  lassign $entry gate x y
  set gx [expr {$gx + $x}]
  set gy [expr {$gy + $y}]
}
