# Gate each scan_out port with test_mode
#
# The scan stitch (flow/scan_stitch.tcl) drives scan_out[k] from the last
# flop of chain k, where the RTL drives 0. Outside test mode the port then
# shows that flop, and five of the top's six chains end on registers that
# take no reset, so the port stays unknown after reset until the register
# is first loaded (the four-state reset run on the routed netlists). Each
# port therefore gets an AND2 here: A from the chain, B from the buffered
# test_mode net, so that scan_out is 0 whenever test_mode is 0, as in the
# RTL, and shows the chain when test_mode is 1 (mode shift).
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

# Nets that carry a port through buffers, with the buffer that drives each
# (NULL for the port's own net)
proc cmu_gate_buffered_nets {bterm} {
  set reached [dict create]
  set pending [list [list [$bterm getNet] NULL]]
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net driver
    if {[dict exists $reached [$net getName]]} {
      continue
    }
    dict set reached [$net getName] [list $net $driver]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend pending [list $out $inst]
        }
      }
    }
  }
  return [dict values $reached]
}

proc cmu_gate_scan_outputs {block master_name} {
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 980 "scan_out_gate.tcl: no master $master_name"
  }
  set mode_port [$block findBTerm test_mode]
  if {$mode_port eq "NULL" || [$mode_port getNet] eq "NULL"} {
    utl::error FLW 981 "scan_out_gate.tcl: no test_mode port with a net"
  }
  set mode_nets [cmu_gate_buffered_nets $mode_port]

  set gated 0
  foreach bterm [$block getBTerms] {
    if {![string match {scan_out*} [$bterm getName]]} {
      continue
    }
    set chain_net [$bterm getNet]
    if {$chain_net eq "NULL"} {
      utl::error FLW 982 "scan_out_gate.tcl: [$bterm getName] has no net"
    }
    foreach iterm [$chain_net getITerms] {
      if {[$iterm isOutputSignal] && [string match AND2* [[[$iterm getInst] getMaster] getName]]
          && [string match scan_out_gate* [[$iterm getInst] getName]]} {
        utl::error FLW 983 "scan_out_gate.tcl: [$bterm getName] is already gated"
      }
    }
    lassign [cmu_gate_centre [[lindex [$bterm getBPins] 0] getBBox]] px py

    # B from the buffered test_mode net whose driver stands nearest the
    # port. The port's own net is left alone, so that the port's load stays
    # its input buffer's, unless it has no buffer.
    set best {}
    set best_distance 0
    foreach entry $mode_nets {
      lassign $entry net driver
      if {$driver eq "NULL"} {
        if {[llength $mode_nets] > 1} {
          continue
        }
        lassign [cmu_gate_centre [[lindex [$mode_port getBPins] 0] getBBox]] dx dy
      } else {
        lassign [cmu_gate_centre [$driver getBBox]] dx dy
      }
      set distance [expr {abs($dx - $px) + abs($dy - $py)}]
      if {![llength $best] || $distance < $best_distance} {
        set best $entry
        set best_distance $distance
      }
    }
    lassign $best mode_net mode_driver

    # The gate stands at the port and drives it on a net of its own, named
    # after the port where the name is free. A chain net named after the
    # port is renamed, since the netlist would otherwise write it as the
    # port and give the port two drivers.
    set index [regsub -all {[^0-9]} [$bterm getName] {}]
    if {[$chain_net getName] eq [$bterm getName]} {
      if {![$chain_net rename "scan_out_chain_$index"]} {
        utl::error FLW 985 "scan_out_gate.tcl: could not rename net [$chain_net getName]"
      }
    }
    set gate [odb::dbInst_create $block $master "scan_out_gate_$index"]
    set port_net_name [$bterm getName]
    if {[$block findNet $port_net_name] ne "NULL"} {
      set port_net_name "scan_out_gated_$index"
    }
    set port_net [odb::dbNet_create $block $port_net_name]
    $port_net setSigType SIGNAL
    $bterm disconnect
    $bterm connect $port_net
    [$gate findITerm Y] connect $port_net
    [$gate findITerm A] connect $chain_net
    [$gate findITerm B] connect $mode_net
    $gate setLocation $px $py
    $gate setPlacementStatus PLACED
    incr gated
    puts [format "scan_out_gate: %s from %s gated by %s (driven by %s, %.1f um from the port) at (%.2f, %.2f)" \
      [$bterm getName] [$chain_net getName] [$mode_net getName] \
      [expr {$mode_driver eq "NULL" ? "the port" : [$mode_driver getName]}] \
      [expr {double($best_distance) / $dbu}] [expr {double($px) / $dbu}] [expr {double($py) / $dbu}]]
  }
  if {!$gated} {
    utl::error FLW 984 "scan_out_gate.tcl: no scan_out port"
  }
  return $gated
}
