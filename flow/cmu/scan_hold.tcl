# Delay buffers ahead of scan inputs that miss hold
#
# The repair takes a hold buffer back when the design's worst setup slack
# drops and lies inside the setup margin, or when the driver's slew rises
# by a fifth, so a scan hop whose driver also feeds a port path can stay
# unrepaired: top-13's hops from the output FIFO's head stood at -61.9 ps
# on the global routes. A scan input is timed for setup only in the shift
# mode, at a period of 10 ns, so delay buffers just ahead of it cost no
# functional path. The caller legalizes and routes the new buffers.

# Insert what each scan input below the margin (ps) needs at 12 ps a
# buffer, at most 8, and return how many buffers went in. Scan inputs of
# registers at or above band_floor (um) take band_margin instead.
proc cmu_scan_hold_buffers {margin prefix {band_margin 0} {band_floor 1e9}} {
  set block [ord::get_db_block]
  set floor [expr {round($band_floor * [$block getDbUnitsPerMicron])}]
  set misses {}
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                  -slack_max [expr {max($margin, $band_margin) - 0.5}]] {
    set pin [get_property $path endpoint]
    if {[get_property $pin lib_pin_name] ne "SI"} {
      continue
    }
    set slack [get_property $path slack]
    set needed_margin $margin
    if {[[[sta::sta_to_db_inst [$pin instance]] getBBox] yMin] >= $floor} {
      set needed_margin [expr {max($margin, $band_margin)}]
    }
    if {$slack < $needed_margin - 0.5} {
      lappend misses [list $pin $slack $needed_margin]
    }
  }
  set count 0
  foreach miss $misses {
    lassign $miss pin slack needed_margin
    set needed [expr {min(8, max(1, int(ceil(($needed_margin - $slack) / 12.0))))}]
    for {set buffer 0} {$buffer < $needed} {incr buffer} {
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [list $pin] \
        -buffer_name ${prefix}_$::cmu_scan_hold_index -net_name ${prefix}_$::cmu_scan_hold_index
      incr ::cmu_scan_hold_index
      incr count
    }
  }
  puts "scan_hold: [llength $misses] scan inputs below the $margin ps hold margin ($band_margin ps in the band), $count delay buffers"
  return $count
}
set ::cmu_scan_hold_index 0
