# cmu scan chains

# Load the shared stitching procs
source [file join [file dirname [info script]] .. scan_stitch.tcl]

# The tiles carry chains 0 to 3 in the RTL. The top's own flops form two
# more, one for each clock, so that no chain crosses from clk to aclk and
# none needs a lock-up latch: chain 4 holds the clk flops and chain 5 the
# aclk flops. Each chain starts at its scan_in pin, takes the nearest
# unstitched flop next, and ends on the flop nearest its scan_out pin.
set block [ord::get_db_block]
set bin_size 10.0
set chain_clocks {4 clk 5 aclk}

# Find the port behind a clock pin, through buffers and inverters
proc scan_clock_port {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [lindex $inputs 0]
  }
  return ""
}

# Order flops by repeated nearest neighbour from a start point, searching
# square rings of bins outward until no nearer flop can remain
proc scan_order {flops start bin_size} {
  set bins [dict create]
  set index 0
  foreach flop $flops {
    lassign $flop inst x y
    dict lappend bins "[expr {int(floor($x / $bin_size))}],[expr {int(floor($y / $bin_size))}]" $index
    incr index
  }
  set order {}
  lassign $start here_x here_y
  set left [llength $flops]
  while {$left} {
    set centre_x [expr {int(floor($here_x / $bin_size))}]
    set centre_y [expr {int(floor($here_y / $bin_size))}]
    set best -1
    set best_distance 1e30
    for {set ring 0} {$best < 0 || $best_distance > ($ring - 1) * $bin_size} {incr ring} {
      for {set bx [expr {$centre_x - $ring}]} {$bx <= $centre_x + $ring} {incr bx} {
        for {set by [expr {$centre_y - $ring}]} {$by <= $centre_y + $ring} {incr by} {
          if {max(abs($bx - $centre_x), abs($by - $centre_y)) != $ring || ![dict exists $bins "$bx,$by"]} {
            continue
          }
          foreach candidate [dict get $bins "$bx,$by"] {
            lassign [lindex $flops $candidate] inst x y
            set distance [expr {abs($x - $here_x) + abs($y - $here_y)}]
            if {$distance < $best_distance} {
              set best $candidate
              set best_distance $distance
            }
          }
        }
      }
    }
    lassign [lindex $flops $best] inst here_x here_y
    set key "[expr {int(floor($here_x / $bin_size))}],[expr {int(floor($here_y / $bin_size))}]"
    set members [dict get $bins $key]
    set members [lreplace $members [lsearch -exact -integer $members $best] [lsearch -exact -integer $members $best]]
    if {[llength $members]} {
      dict set bins $key $members
    } else {
      dict unset bins $key
    }
    lappend order [lindex $flops $best]
    incr left -1
  }
  return $order
}

# Sort the top's scan flops by clock. Flops inside the tiles are not in
# this database.
set by_clock [dict create clk {} aclk {}]
foreach flop [scan_flops] {
  set inst [lindex $flop 0]
  set port [scan_clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $by_clock $port]} {
    utl::error FLW 943 "scan_chains.tcl: [$inst getName] is clocked from '$port', neither clk nor aclk"
  }
  dict lappend by_clock $port $flop
}

set chains {}
foreach {chain clock} $chain_clocks {
  set flops [dict get $by_clock $clock]
  if {![llength $flops]} {
    utl::error FLW 944 "scan_chains.tcl: no $clock flop for chain $chain"
  }
  set start [scan_centre [[lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0] getBBox]]
  set finish [scan_centre [[lindex [[$block findBTerm "scan_out\[$chain\]"] getBPins] 0] getBBox]]

  # End on the flop nearest scan_out, because that flop's output reaches
  # the pin in the functional mode as well
  set last 0
  set last_distance 1e30
  for {set index 0} {$index < [llength $flops]} {incr index} {
    lassign [lindex $flops $index] inst x y
    set distance [expr {abs($x - [lindex $finish 0]) + abs($y - [lindex $finish 1])}]
    if {$distance < $last_distance} {
      set last $index
      set last_distance $distance
    }
  }
  set walk [scan_order [lreplace $flops $last $last] $start $bin_size]
  lappend walk [lindex $flops $last]
  lappend chains $chain $clock $walk
}

# Connect the chains
scan_stitch $chains
