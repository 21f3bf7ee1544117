# Scan chain stitching

# Centre of a pin or an instance, in um
proc scan_centre {box} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# List the scan flops with their centres
proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops [list $inst {*}[scan_centre [$inst getBBox]]]
    }
  }
  return $flops
}

# Find the net that a port reaches through its input buffer, if it has one
proc scan_input_net {bterm} {
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set buffer [[lindex $loads 0] getInst]
    if {[string match BUF* [[$buffer getMaster] getName]]} {
      return [[$buffer findITerm Y] getNet]
    }
  }
  return $net
}

# Find the input that carries a scan output, behind its buffer if it has one
proc scan_output_sink {bterm} {
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      if {[string match BUF* [[$driver getMaster] getName]]} {
        return [$driver findITerm A]
      }
    }
  }
  return $bterm
}

# Remove a tie cell that has lost its last load
proc scan_drop_tie {net} {
  if {$net eq "NULL"} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  if {[llength [$net getBTerms]]} {
    return
  }
  foreach iterm [$net getITerms] {
    set tie [$iterm getInst]
    if {[string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
    }
  }
  odb::dbNet_destroy $net
}

# Connect each chain in the given order and record it in scan_chains.txt.
# Each entry is a chain number, its clock or an empty string, and its flops
# as {inst x y} from scan_in to scan_out.
proc scan_stitch {chains} {
  set block [ord::get_db_block]
  set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
  foreach {chain clock walk} $chains {
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set out_port [$block findBTerm "scan_out\[$chain\]"]

    # Tie each flop's SI to the output of the flop before it
    set previous [scan_input_net $in_port]
    lassign [scan_centre [[lindex [$in_port getBPins] 0] getBBox]] last_x last_y
    set wire_length 0.0
    set longest 0.0
    foreach flop $walk {
      lassign $flop inst x y
      set scan_input [$inst findITerm SI]
      if {[$scan_input getNet] ne "NULL"} {
        utl::error FLW 945 "scan_stitch.tcl: [$inst getName] is already stitched"
      }
      $scan_input connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_chain${chain}_[$inst getId]"]
        [$inst findITerm QN] connect $previous
      }
      set hop [expr {abs($x - $last_x) + abs($y - $last_y)}]
      set wire_length [expr {$wire_length + $hop}]
      set longest [expr {max($longest, $hop)}]
      set last_x $x
      set last_y $y
    }

    # Drive scan_out from the last flop in place of the RTL's constant. The
    # top's closing round gates each of its scan_out ports with test_mode
    # (flow/cmu/scan_out_gate.tcl), so that they read 0 outside test mode
    # as in the RTL; the tile's ports stay ungated inside the top.
    set sink [scan_output_sink $out_port]
    set constant [$sink getNet]
    $sink disconnect
    $sink connect $previous
    scan_drop_tie $constant

    # Record the order. SDFH drives only QN, so every stage inverts.
    set length [llength $walk]
    set title "chain $chain"
    if {$clock ne ""} {
      append title " clock $clock"
    }
    puts $report "$title length $length inverted [expr {$length % 2}]"
    foreach flop $walk {
      puts $report "  [[lindex $flop 0] getName]"
    }
    puts [format "scan_stitch.tcl: %s, %d flops, %.0f um from scan_in, longest hop %.1f um" \
      $title $length $wire_length $longest]
  }
  close $report
}
