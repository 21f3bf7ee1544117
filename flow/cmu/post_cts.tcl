# cmu after the clock tree

# Drive each tile's clock pin from a buffer of its own beside the pin. The
# tree builder ends its macro tree in two buffers for the eight tiles,
# whatever the macro clustering, and the tiles' clock pins saw up to 578 ps
# of slew at the end of wires 160 um long.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tile_buffers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "cmu_tile"} {
    continue
  }
  set pin_box [[$inst findITerm clk] getBBox]
  set tile_box [$inst getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
  if {[$pin_box yMax] == [$tile_box yMax]} {
    set y [expr {double([$pin_box yMax]) / $dbu + 1.5}]
  } else {
    set y [expr {double([$pin_box yMin]) / $dbu - 1.5}]
  }
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins [list [$inst getName]/clk] \
    -location [list $x $y] -buffer_name [$inst getName]_clock -net_name [$inst getName]_clock
  # The buffer's name may gain a suffix: take the driver of the tile's clock
  set driver ""
  foreach iterm [[[$inst findITerm clk] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[$iterm getInst] getName]
    }
  }
  if {$driver eq ""} {
    utl::error FLW 954 "post_cts.tcl: no driver on the clock of [$inst getName]"
  }
  dict set tile_buffers [$inst getName] [list $x $y $driver]
}

# Buffer the long clock wires to the new buffers
repair_clock_nets

# Measure clock arrivals on the built tree
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
estimate_parasitics -placement

# Mean arrival at the slow corner, in ps, over the clock pins of the named
# registers, or of all the clock's registers
proc cmu_mean_arrival {clock {registers {}}} {
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  set total 0.0
  set count 0
  dict for {pin corners} [dict get $latencies $clock] {
    if {[llength $registers] && [get_full_name [$pin instance]] ni $registers} {
      continue
    }
    set total [expr {$total + [dict get $corners slow]}]
    incr count
  }
  if {!$count} {
    utl::error FLW 951 "post_cts.tcl: no $clock register to measure"
  }
  return [expr {$total / $count * 1e12}]
}

# The tile's own clock insertion at the slow corner, in ps: the midpoint of
# the min and max clock tree path of its clock pin in the tile's slow view
proc cmu_tile_insertion {} {
  set file [open $::env(TILE_SLOW_LIB)]
  set text [read $file]
  close $file
  set values {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set pattern [string map [list TYPE $type] {timing_type : TYPE;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}]
    if {![regexp $pattern $text -> value]} {
      utl::error FLW 952 "post_cts.tcl: no $type rise in $::env(TILE_SLOW_LIB)"
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

# Arrival of the clk edge at a pin, slow corner, midway between early and
# late, in ps
proc cmu_pin_arrival {name} {
  sta::worst_slack_cmd max
  set vertex [lindex [[sta::get_port_pin_error pin $name] vertices] 0]
  set arrivals [::clock_arrival::at_vertex $vertex rise 1]
  if {![dict exists $arrivals clk slow]} {
    utl::error FLW 953 "post_cts.tcl: no clk arrival at $name"
  }
  return [expr {[dict get $arrivals clk slow] * 1e12}]
}

# Driver instance of the net on an instance pin, or NULL
proc cmu_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return NULL
}

# Input and output pins of a buffer
proc cmu_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  utl::error FLW 955 "post_cts.tcl: [$inst getName] has no input"
}

proc cmu_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  utl::error FLW 958 "post_cts.tcl: [$inst getName] has no output"
}

# Mean arrival in ps of each group of registers at both corners, and of
# all the clock's registers under the key "all". A register may belong to
# several groups: a band branch can hold FFT port registers alone.
proc cmu_group_means {clock groups} {
  set group_of [dict create]
  dict for {group members} $groups {
    foreach member $members {
      dict lappend group_of $member $group
    }
  }
  set sums [dict create]
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
    set keys all
    set name [get_full_name [$pin instance]]
    if {[dict exists $group_of $name]} {
      lappend keys {*}[dict get $group_of $name]
    }
    foreach key $keys {
      foreach corner {slow fast} {
        set sum [expr {[dict exists $sums "$key $corner"] ? [dict get $sums "$key $corner"] : 0.0}]
        dict set sums "$key $corner" [expr {$sum + [dict get $corners $corner] * 1e12}]
      }
      dict incr sums "$key count"
    }
  }
  set means [dict create]
  foreach key [concat all [dict keys $groups]] {
    foreach corner {slow fast} {
      dict set means $key $corner [expr {[dict get $sums "$key $corner"] / [dict get $sums "$key count"]}]
    }
  }
  return $means
}

# The tree reaches the north band only from its last level in the channel,
# across the northern tiles, so the FFT port registers at the band's west
# end saw the edge about 100 ps after the registers' mean at both corners
# (top-10). Each band branch that clocks them is moved up the tree to a
# node early enough to bring its registers to the mean, driven across the
# tiles by a buffer of its own, and delayed from there to the mean. The
# other band branches stay, because a single buffer across the tiles made
# the longer of them later still.
source [file join [file dirname [info script]] geometry.tcl]
set fft_registers {}
foreach path [find_timing_paths -from [get_ports fft_ready] -path_delay max \
                -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  lappend fft_registers [get_full_name [[get_property $path endpoint] instance]]
}
foreach path [find_timing_paths -to [get_ports {fft_valid fft_last fft_data[*]}] -path_delay max \
                -group_path_count 100000 -endpoint_path_count 1] {
  lappend fft_registers [get_full_name [[get_property $path startpoint] instance]]
}
set fft_registers [lsort -unique $fft_registers]
set band_floor [expr {round(($band_bottom - 2.0) * $dbu)}]
set band_branches [dict create]
set band_registers [dict create]
foreach cell [all_registers -cells -clock clk] {
  set inst [sta::sta_to_db_inst $cell]
  if {[[$inst getMaster] isBlock] || [[$inst getBBox] yMin] < $band_floor} {
    continue
  }
  set head NULL
  set parent [cmu_driver [$inst findITerm CLK]]
  while {$parent ne "NULL" && [[$parent getBBox] yMin] >= $band_floor} {
    set head $parent
    set parent [cmu_driver [cmu_input $head]]
  }
  if {$head eq "NULL" || $parent eq "NULL"} {
    utl::error FLW 956 "post_cts.tcl: no band branch above [$inst getName]"
  }
  dict lappend band_branches [$head getName] [get_full_name $cell]
  dict set band_registers [get_full_name $cell] $inst
}
set means [cmu_group_means clk [dict merge $band_branches [dict create fft $fft_registers]]]
set register_mean [dict get $means all slow]
puts [format "post_cts: %d band branches, registers' mean %.1f ps, %d FFT port registers %.1f ps late, %.1f ps at the fast corner" \
  [dict size $band_branches] $register_mean [llength $fft_registers] [expr {[dict get $means fft slow] - $register_mean}] \
  [expr {[dict get $means fft fast] - [dict get $means all fast]}]]

# Move the leaf buffers of each late branch's FFT registers to the deepest
# node that is early enough, leaving 100 ps for the new driver, its
# repeaters and the delay that tunes it. The band's own buffers above the
# leaves are left out of their path.
set band_drivers [dict create]
set branch_fft [dict create]
dict for {head_name members} $band_branches {
  set late [expr {[dict get $means $head_name slow] - $register_mean}]
  puts [format "post_cts: band branch %s with %d registers is %.1f ps late, %.1f ps at the fast corner" \
    $head_name [llength $members] $late [expr {[dict get $means $head_name fast] - [dict get $means all fast]}]]
  set fft_members {}
  set leaves {}
  foreach member $members {
    if {$member in $fft_registers} {
      lappend fft_members $member
      set leaf [cmu_driver [[dict get $band_registers $member] findITerm CLK]]
      if {$leaf ni $leaves} {
        lappend leaves $leaf
      }
    }
  }
  if {$late < 20.0 || ![llength $fft_members]} {
    continue
  }
  dict set branch_fft $head_name $fft_members
  set parent [cmu_driver [cmu_input [$block findInst $head_name]]]
  set limit [expr {[cmu_pin_arrival [$parent getName]/[[[cmu_output $parent] getMTerm] getName]] - $late - 100.0}]
  set node [cmu_driver [cmu_input $parent]]
  while {$node ne "NULL" && [cmu_pin_arrival [$node getName]/[[[cmu_output $node] getMTerm] getName]] > $limit} {
    set node [cmu_driver [cmu_input $node]]
  }
  if {$node eq "NULL"} {
    utl::error FLW 957 "post_cts.tcl: no tree node early enough for $head_name"
  }
  puts "post_cts: [llength $leaves] leaf buffers of $head_name move from [$parent getName] to [$node getName]"
  set load_pins {}
  set leaf_x 0.0
  set leaf_y 0.0
  foreach leaf $leaves {
    set input [cmu_input $leaf]
    $input disconnect
    $input connect [[cmu_output $node] getNet]
    lappend load_pins [$leaf getName]/[[$input getMTerm] getName]
    set leaf_x [expr {$leaf_x + double([[$leaf getBBox] xMin]) / $dbu / [llength $leaves]}]
    set leaf_y [expr {$leaf_y + double([[$leaf getBBox] yMin]) / $dbu / [llength $leaves]}]
  }
  set node_box [$node getBBox]
  dict set band_drivers $head_name [list [expr {double([$node_box xMin]) / $dbu}] \
    [expr {double([$node_box yMax]) / $dbu + 1.0}] $load_pins $leaf_x $leaf_y]
}
estimate_parasitics -placement

# Drive the moved leaves from beside their node, through repeaters every
# 40 um along the channel and one in the island of rows in the gap between
# the northern tiles nearest to them (geometry.tcl), so that the branch is mostly cells and follows the
# corners as the rest of the tree does. Then delay it until its FFT
# registers see the edge 15 ps before the mean, averaged over both
# corners, because the routed top-10 saw the band about 30 ps later than
# its estimate after the tree.
set gaps $island_gaps
set index 0
dict for {head_name placement} $band_drivers {
  lassign $placement node_x node_y load_pins leaf_x leaf_y
  set gap_x [lindex $gaps 0]
  foreach x $gaps {
    if {abs($x - $leaf_x) < abs($gap_x - $leaf_x)} {
      set gap_x $x
    }
  }
  set repeaters [list \
    band_clock_${index}_band [list $leaf_x $leaf_y] \
    band_clock_${index}_gap [list $gap_x [expr {$island_top - 0.81}]]]
  set steps [expr {int(ceil(abs($node_x - $gap_x) / 40.0))}]
  for {set step 0} {$step < $steps} {incr step} {
    lappend repeaters band_clock_${index}_channel_$step \
      [list [expr {$gap_x + ($node_x - $gap_x) * $step / $steps}] $node_y]
  }
  lappend repeaters band_clock_$index [list $node_x $node_y]
  set first [lindex $load_pins 0]
  set load [cmu_input [$block findInst [string range $first 0 [expr {[string last / $first] - 1}]]]]
  foreach {name position} $repeaters {
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins $load_pins \
      -location $position -buffer_name $name -net_name $name
    set load [cmu_input [cmu_driver $load]]
    set load_pins [list [[$load getInst] getName]/[[$load getMTerm] getName]]
  }
  dict set band_drivers $head_name [list $node_x $node_y [[$load getInst] getName] $index]
  incr index
}
for {set round 0} {$round < 12 && [dict size $band_drivers]} {incr round} {
  estimate_parasitics -placement
  set means [cmu_group_means clk $branch_fft]
  dict for {head_name placement} $band_drivers {
    lassign $placement x y driver index
    set late [expr {[dict get $means $head_name slow] - [dict get $means all slow]}]
    set fast_late [expr {[dict get $means $head_name fast] - [dict get $means all fast]}]
    puts [format "post_cts: band branch %s is %.1f ps late after %d rounds, %.1f ps at the fast corner" \
      $head_name $late $round $fast_late]
    if {$late + $fast_late > -54.0} {
      dict unset band_drivers $head_name
      continue
    }
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [list $driver/A] -location [list $x $y] \
      -buffer_name band_clock_${index}_delay_$round -net_name band_clock_${index}_delay_$round
  }
}
estimate_parasitics -placement
set means [cmu_group_means clk [dict create fft $fft_registers]]
puts [format "post_cts: FFT port registers %.1f ps from the mean, %.1f ps at the fast corner" \
  [expr {[dict get $means fft slow] - [dict get $means all slow]}] [expr {[dict get $means fft fast] - [dict get $means all fast]}]]

# Balance each tile against the top's registers. Its own buffer made the
# tile's clock pin arrive far earlier than the tree had planned: in the
# first such run the tiles' pins saw the edge about 400 ps before the
# registers' mean, with 244 to 302 ps inside the tile, and every port path
# into the tiles lost that difference. Delay buffers go ahead of each
# tile's buffer until its registers see the edge with the top's.
set tile_insertion [cmu_tile_insertion]
set register_mean [cmu_mean_arrival clk]
set tile_delay_cell BUFx4_ASAP7_75t_L
dict for {tile placement} $tile_buffers {
  lassign $placement x y driver
  set inserted 0
  set step 0.0
  while {$inserted < 24} {
    set lead [expr {$register_mean - $tile_insertion - [cmu_pin_arrival $tile/clk]}]
    puts [format "post_cts: %s leads the registers by %.1f ps with %d delay buffers" $tile $lead $inserted]
    if {$lead < 10.0} {
      break
    }
    set count 1
    if {$inserted > 0} {
      set step [expr {($first_lead - $lead) / $inserted}]
      if {$step > 0.0} {
        set count [expr {max(1, int(0.8 * ($lead - 10.0) / $step))}]
      }
    } else {
      set first_lead $lead
    }
    for {set buffer 0} {$buffer < $count && $inserted < 24} {incr buffer} {
      insert_buffer -buffer_cell $tile_delay_cell -load_pins [list $driver/A] -location [list $x $y] \
        -buffer_name ${tile}_clock_delay_$inserted -net_name ${tile}_clock_delay_$inserted
      incr inserted
    }
    estimate_parasitics -placement
  }
}

# Find the clk registers that exchange data with the aclk registers of the
# register file
set aclk_registers [all_registers -clock aclk -cells]
set clk_registers [all_registers -clock clk -cells]
set partners {}
foreach path [find_timing_paths -from $aclk_registers -to $clk_registers -path_delay max \
                -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  lappend partners [get_full_name [[get_property $path endpoint] instance]]
}
foreach path [find_timing_paths -from $clk_registers -to $aclk_registers -path_delay max \
                -group_path_count 100000 -endpoint_path_count 1] {
  lappend partners [get_full_name [[get_property $path startpoint] instance]]
}
set partners [lsort -unique $partners]
puts "post_cts: [llength $partners] clk registers exchange data with [llength $aclk_registers] aclk registers"

# Delay aclk at its root, one buffer at a time, until its registers see the
# edge with their clk partners. The clk tree is far larger than the aclk
# tree, and without this every path from aclk to clk would need hold buffers.
set block [ord::get_db_block]
set aclk_port [$block findBTerm aclk]
set pin_box [[lindex [$aclk_port getBPins] 0] getBBox]
set dbu [$block getDbUnitsPerMicron]
set location [list [expr {double([$pin_box xMin]) / $dbu}] [expr {double([$pin_box yMax]) / $dbu + 2.0}]]
set delay_cell BUFx4_ASAP7_75t_L
set inserted 0
set step 0.0
set previous_lead 0.0
while {$inserted < 24} {
  set lead [expr {[cmu_mean_arrival clk $partners] - [cmu_mean_arrival aclk]}]
  puts [format "post_cts: aclk leads its clk partners by %.1f ps with %d delay buffers" $lead $inserted]
  if {$lead < 10.0} {
    break
  }
  if {$inserted == 1} {
    set step [expr {$previous_lead - $lead}]
  }
  set previous_lead $lead

  # After the first buffer, add four fifths of what its delay predicts at
  # once, because each measurement takes half a minute. Each later buffer
  # added about a fifth more delay than the first.
  set count 1
  if {$step > 0.0} {
    set count [expr {max(1, int(0.8 * ($lead - 10.0) / $step))}]
  }
  for {set buffer 0} {$buffer < $count && $inserted < 24} {incr buffer} {
    insert_buffer -buffer_cell $delay_cell -net [[$aclk_port getNet] getName] -location $location \
      -buffer_name aclk_delay_$inserted
    incr inserted
  }
  estimate_parasitics -placement
}

# Buffer each output port that a cell drives directly. The scan outputs
# that the RTL held constant are stitched to their last flop after the
# flow has buffered the ports.
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
    continue
  }
  set port_driver NULL
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set port_driver [$iterm getInst]
    }
  }
  if {$port_driver eq "NULL" || [regexp {^(BUF|TIE)} [[$port_driver getMaster] getName]]} {
    continue
  }
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set port_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
  set port_y [expr {max([$pin_box yMin], [[$block getCoreArea] yMin]) / double($dbu) + 0.5}]
  set port_name [$bterm getName]
  set buffer_name [string map {[ _ ] {}} ${port_name}_buffer]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [[$bterm getNet] getName] -location [list $port_x $port_y] \
    -buffer_name $buffer_name
  puts "post_cts: buffered output $port_name, driven by [$port_driver getName]"
}

# Read the constraints again against the built tree, so that the port
# delays count from the registers' mean clock arrival. The flow's own
# SDC_FILE is unset in this stage.
read_sdc $::env(CMU_SDC)
estimate_parasitics -placement

# Repair setup and hold with the propagated tree
repair_timing_helper

# Legalize the delay and repair buffers and resized cells
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
puts [format "post_cts: clk mean arrival %.1f ps, aclk %.1f ps, aclk at the register file %.1f ps from its clk partners" \
  [cmu_mean_arrival clk] [cmu_mean_arrival aclk] [expr {[cmu_mean_arrival aclk] - [cmu_mean_arrival clk $partners]}]]
