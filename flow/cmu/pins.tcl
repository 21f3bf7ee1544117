# cmu pins

source [file join [file dirname [info script]] geometry.tcl]

# Collect the signal ports
set block [ord::get_db_block]
set ports {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
    lappend ports [$bterm getName]
  }
}

# Sort ports into edges by interface, in order along each edge
proc cmu_match {ports patterns} {
  set matched {}
  foreach pattern $patterns {
    set glob [string map {[ \\[ ] \\]} $pattern]
    set found [lsort -dictionary [lsearch -all -inline -glob $ports $glob]]
    if {![llength $found]} {
      utl::error FLW 922 "pins.tcl: no port matches $pattern"
    }
    lappend matched {*}$found
  }
  return $matched
}
set router [cmu_match $ports {rtr_valid rtr_data[*] rtr_ready}]
set fft [cmu_match $ports {fft_ready fft_valid fft_last fft_data[*]}]
set tile_scan_in [cmu_match $ports {{scan_in[0]} {scan_in[1]} {scan_in[2]} {scan_in[3]}}]
set tile_scan_out [cmu_match $ports {{scan_out[0]} {scan_out[1]} {scan_out[2]} {scan_out[3]}}]
set south [cmu_match $ports {
  {scan_in[4]} {scan_in[5]} scan_en test_mode rst_n
  axil_awvalid axil_awready {axil_awaddr[*]} axil_wvalid axil_wready {axil_wdata[*]} {axil_wstrb[*]}
  axil_bvalid axil_bready {axil_bresp[*]} clk aclk
  axil_arvalid axil_arready {axil_araddr[*]} axil_rvalid axil_rready {axil_rdata[*]} {axil_rresp[*]}
  {scan_out[4]} {scan_out[5]}
}]
foreach port $ports {
  if {$port ni [concat $router $fft $south $tile_scan_in $tile_scan_out]} {
    utl::error FLW 923 "pins.tcl: port $port belongs to no edge"
  }
}

# Place a row of pins centred on a span of an edge, on the layer's tracks,
# each reaching 0.192 um into the die from the edge. The clocks get two free
# pitches on each side.
proc cmu_place_row {ports layer direction edge inward low high offset pitch} {
  set depth 0.192
  set centre [expr {$edge + $inward * $depth / 2}]
  set slots [expr {[llength $ports] + 4 * [llength [lsearch -all -regexp $ports {^a?clk$}]]}]
  set track 0.048
  set first [expr {($low + $high) / 2 - ($slots - 1) * $pitch / 2}]
  set first [expr {$offset + ceil(($first - $offset) / $track) * $track}]
  if {$first < $low || $first + ($slots - 1) * $pitch > $high} {
    utl::error FLW 924 "pins.tcl: [llength $ports] pins at $pitch um do not fit between $low and $high um"
  }
  set slot 0
  foreach port $ports {
    set clock [regexp {^a?clk$} $port]
    if {$clock} {
      incr slot 2
    }
    set along [expr {$first + $slot * $pitch}]
    if {$direction eq "vertical"} {
      place_pin -pin_name $port -layer $layer -location [list $along $centre] -pin_size [list 0.024 $depth]
    } else {
      place_pin -pin_name $port -layer $layer -location [list $centre $along] -pin_size [list $depth 0.024]
    }
    incr slot
    if {$clock} {
      incr slot 2
    }
  }
  puts [format "pins.tcl: %d pins on %s from %.3f to %.3f um" [llength $ports] $layer $first [expr {$first + ($slot - 1) * $pitch}]]
}

# Router link on the notch's south edge above the shared slot, dropping to it on M5
cmu_place_row $router M5 vertical $notch_y -1 [expr {$slot_left + 1}] [expr {$slot_right - 1}] 0.012 0.48

# FFT link on the west edge of the north band, beside the output FIFO. The
# channel below carries the spine and the drain chain and has no room for
# the FIFO as well.
cmu_place_row $fft M4 horizontal 0 1 [expr {$band_bottom + 1}] [expr {$band_top - 1}] 0.012 0.096

# AXI4-Lite, clocks, reset and test on the south edge below the slot
cmu_place_row $south M5 vertical 0 1 [expr {$slot_left + 1}] [expr {$slot_right - 1}] 0.012 0.48

# Scan chains 0 to 3 of the tiles on the south edge, under the tile pins
# where the chains enter tile 0 and leave tile 7. Their nets cross the
# tiles on M7, and from the slot they had to run the whole channel.
foreach {ports tile pattern} [list $tile_scan_in u_tile0 {scan_in*} $tile_scan_out u_tile7 {scan_out*}] {
  set low 1e30
  set high -1e30
  foreach mterm [$tile_master getMTerms] {
    if {[string match $pattern [$mterm getName]]} {
      set box [$mterm getBBox]
      set low [expr {min($low, double([$box xMin]) / $dbu)}]
      set high [expr {max($high, double([$box xMax]) / $dbu)}]
    }
  }
  set x [lindex $column_x [lindex [dict get $tile_sites $tile] 0]]
  cmu_place_row $ports M5 vertical 0 1 [expr {$x + $low - 2}] [expr {$x + $high + 2}] 0.012 0.48
}
