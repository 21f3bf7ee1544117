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
