# Clock latency and skew after the clock tree

# Read a setting from the environment
proc clock_setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Stop with a verdict
proc fail {message} {
  puts "clock_report: FAIL: $message"
  exit 1
}

# Check the inputs
set root [file dirname [file dirname [file normalize [info script]]]]
set database [clock_setting CLOCK_ODB ""]
set spef [clock_setting CLOCK_SPEF ""]
set corners {slow fast}

foreach corner $corners {
  set libraries($corner) [clock_setting CLOCK_[string toupper $corner]_LIBS ""]
  if {![llength $libraries($corner)]} {
    fail "CLOCK_[string toupper $corner]_LIBS names no Liberty files"
  }
  foreach library $libraries($corner) {
    if {![file readable $library]} {
      fail "$library is missing"
    }
  }
}
if {$database eq "" || ![file readable $database]} {
  fail "no readable database '$database'"
}
if {$spef ne "" && ![file readable $spef]} {
  fail "$spef is missing"
}

# The kit's slow and fast Liberty differ in a few arcs, and both have timing
# groups on output pins. OpenSTA warns about each one.
suppress_message STA 1111
suppress_message STA 1212

# Read both corners and the database
define_corners {*}$corners
foreach corner $corners {
  foreach library $libraries($corner) {
    read_liberty -corner $corner $library
  }
}
if {[catch {read_db $database} message]} {
  fail "can't read $database: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$database holds no design"
}
set design [$block getName]
puts "clock_report: $design from $database"

# Read the extracted parasitics if given, else estimate them from placement
source [clock_setting PLATFORM_DIR /opt/orfs/flow/platforms/asap7]/setRC.tcl
if {$spef ne ""} {
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
  puts "clock_report: parasitics from $spef"
} else {
  estimate_parasitics -placement
  puts "clock_report: placement parasitics"
}

# Read the functional mode of the level's own constraints
switch $design {
  cmu_tile {
    set sdc [clock_setting CLOCK_SDC $root/flow/cmu_tile/cmu_tile.sdc]
    set ::env(CMU_TILE_SCAN_SDC) [clock_setting CLOCK_SCAN_SDC $root/flow/cmu_tile/cmu_tile_scan.sdc]
  }
  cmu {
    set sdc [clock_setting CLOCK_SDC $root/flow/cmu/cmu.sdc]
    set ::env(CMU_SCAN_SDC) [clock_setting CLOCK_SCAN_SDC $root/flow/cmu/cmu_scan.sdc]
  }
  default {
    fail "unknown design $design"
  }
}
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
if {[catch {read_sdc $sdc} message]} {
  fail "reading $sdc: $message"
}
set_propagated_clock [all_clocks]

# Find the registers, the bank macros aside
set registers {}
foreach instance [all_registers -cells] {
  set name [get_full_name $instance]
  if {[[[sta::sta_to_db_inst $instance] getMaster] isBlock]} continue
  lappend registers $instance
  set is_register($name) 1
}

if {![llength $registers]} {
  fail "no registers in $design"
}

# Check that a tree was built. Without one, a clock port's net reaches every
# register, while the tree builder's leaves reach a few dozen.
set leaf_limit 100
set leaves {}
foreach pin [all_registers -clock_pins] {
  set net [get_nets -quiet -of_objects $pin]
  if {$net ni {"" NULL}} {
    dict incr leaves [get_full_name $net]
  }
}
lassign [lsort -stride 2 -index 1 -integer -decreasing $leaves] largest_net largest
puts "clock_report: largest clock leaf: $largest register clock pins on $largest_net"
if {$largest > $leaf_limit} {
  fail "$largest register clock pins on one net ($largest_net), so the clock tree is missing"
}

# Read the arrival of the clock's rising edge at a pin as {early late}
proc arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner $pin]
  foreach line [split $text "\n"] {
    if {[regexp {^\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} [string trim $line] -> clock early late]} {
      return [list $early $late]
    }
  }
  fail "no rising clock arrival at [get_full_name $pin] at the $corner corner"
}

# Take a register's latency as the mean of its early and late arrival
proc latency {instance corner} {
  set clock_pin [lindex [get_pins -of_objects $instance -filter "is_register_clock==1"] 0]
  lassign [arrival $clock_pin $corner] early late
  return [expr {($early + $late) / 2.0}]
}

# Name the clock of a register
proc register_clock {instance} {
  set clock_pin [lindex [get_pins -of_objects $instance -filter "is_register_clock==1"] 0]
  set clocks [get_property $clock_pin clocks]
  if {[llength $clocks] != 1} {
    return ""
  }
  return [get_name [lindex $clocks 0]]
}

# Keep the registers among instances
proc only_registers {instances} {
  set found {}
  foreach instance $instances {
    if {[info exists ::is_register([get_full_name $instance])]} {
      lappend found $instance
    }
  }
  return $found
}

# Print the latency table of groups of registers, and return the means
proc latency_table {title groups} {
  puts ""
  puts "clock_report: $title"
  puts [format "%-28s %9s %7s %8s %8s %8s %8s" group registers corner "min" "mean" "max" "spread"]
  set means {}
  dict for {group instances} $groups {
    if {![llength $instances]} {
      fail "no registers in $group"
    }
    foreach corner $::corners {
      set values [lmap instance $instances { latency $instance $corner }]
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      dict set means $group $corner $mean
      puts [format "%-28s %9d %7s %8.1f %8.1f %8.1f %8.1f" $group [llength $instances] $corner $low $mean $high [expr {$high - $low}]]
    }
  }
  return $means
}

# Find the port registers, whose D is reached from an input or whose Q
# reaches an output
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set from_inputs [only_registers [get_fanout -from $inputs -endpoints_only -only_cells -trace_arcs enabled]]
set to_outputs [only_registers [get_fanin -to $outputs -startpoints_only -only_cells -trace_arcs enabled]]
set port_groups {}
foreach {kind instances} [list "from inputs" $from_inputs "to outputs" $to_outputs] {
  foreach instance $instances {
    set clock_name [register_clock $instance]
    if {$clock_name eq ""} {
      fail "[get_full_name $instance] has no single clock"
    }
    dict lappend port_groups "$clock_name $kind" $instance
  }
}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  if {![dict exists $port_groups "$clock_name from inputs"] && ![dict exists $port_groups "$clock_name to outputs"]} {
    fail "no port registers on $clock_name"
  }
}
latency_table "latency (ps) at the port registers of $design" $port_groups

# Report the whole tree for scale
latency_table "latency (ps) at every register of $design" [dict create "all registers" $registers]

if {$design eq "cmu"} {
  # Report the arrival at each tile's clock pin
  set tiles {u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6 u_tile7}
  puts ""
  puts "clock_report: arrival (ps) of clk at the tile pins, early:late"
  puts [format "%-10s %18s %18s" pin slow fast]
  foreach corner $corners {
    set low($corner) 1e9
    set high($corner) -1e9
  }
  foreach tile $tiles {
    set pin [get_pins -quiet $tile/clk]
    if {$pin eq ""} {
      fail "no pin $tile/clk"
    }
    set row {}
    foreach corner $corners {
      lassign [arrival $pin $corner] early late
      set mean [expr {($early + $late) / 2.0}]
      set low($corner) [expr {min($low($corner), $mean)}]
      set high($corner) [expr {max($high($corner), $mean)}]
      lappend row [format "%8.1f:%-8.1f" $early $late]
    }
    puts [format "%-10s %18s %18s" $tile/clk {*}$row]
  }
  puts [format "%-10s %18.1f %18.1f" spread [expr {$high(slow) - $low(slow)}] [expr {$high(fast) - $low(fast)}]]

  # Compare aclk at the register file with clk at the registers that send
  # to it or take from it
  set aclk_registers {}
  foreach instance $registers {
    if {[register_clock $instance] eq "aclk"} {
      lappend aclk_registers $instance
    }
  }
  if {![llength $aclk_registers]} {
    fail "no aclk registers"
  }
  set aclk_outputs [get_pins -of_objects $aclk_registers -filter "direction==output"]
  set aclk_inputs [get_pins -of_objects $aclk_registers -filter "direction==input && is_register_clock==0"]
  set crossing {}
  foreach instance [only_registers [concat \
    [get_fanout -from $aclk_outputs -endpoints_only -only_cells -trace_arcs enabled] \
    [get_fanin -to $aclk_inputs -startpoints_only -only_cells -trace_arcs enabled]]] {
    if {[register_clock $instance] eq "clk"} {
      dict set crossing [get_full_name $instance] $instance
    }
  }
  set means [latency_table "latency (ps) at the register file and the clk registers that cross to it" \
    [dict create "aclk registers" $aclk_registers "clk registers crossing" [dict values $crossing]]]
  foreach corner $corners {
    puts [format "clock_report: clk later than aclk by %.1f ps at the %s corner" \
      [expr {[dict get $means "clk registers crossing" $corner] - [dict get $means "aclk registers" $corner]}] $corner]
  }

  # Find the skew between clk and aclk at the pins that the timing covers.
  # The constraints charge the same inter-clock uncertainty, the planned
  # skew, to setup and hold both ways, so a late aclk may take up to that
  # skew plus the worst slack of the checks that it hurts: hold from clk to
  # aclk and setup from aclk to clk. An early aclk hurts the other two.
  if {![info exists ::clk_aclk_skew]} {
    fail "the constraints set no clk_aclk_skew"
  }
  puts ""
  puts "clock_report: worst slack (ps) between clk and aclk, with $::clk_aclk_skew ps of skew charged"
  puts [format "%-14s %-6s %7s %9s" from:to check corner slack]
  foreach {from to} {clk aclk aclk clk} {
    foreach {check delay} {setup max hold min} {
      set worst 1e9
      foreach corner $corners {
        set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay \
          -corner $corner -group_path_count 1]
        if {![llength $paths]} {
          fail "no $check path from $from to $to at the $corner corner"
        }
        set slack [get_property [lindex $paths 0] slack]
        puts [format "%-14s %-6s %7s %9.1f" $from:$to $check $corner $slack]
        set worst [expr {min($worst, $slack)}]
      }
      set slacks($from:$to:$check) $worst
    }
  }
  set late [expr {$::clk_aclk_skew + min($slacks(clk:aclk:hold), $slacks(aclk:clk:setup))}]
  set early [expr {$::clk_aclk_skew + min($slacks(clk:aclk:setup), $slacks(aclk:clk:hold))}]
  puts [format "clock_report: skew at the pins covered: aclk up to %.1f ps later than clk, up to %.1f ps earlier" $late $early]
  if {$late < 0 || $early < 0} {
    fail "the timing covers no skew between clk and aclk"
  }
}

puts ""
puts "clock_report: PASS: $design"
exit 0
