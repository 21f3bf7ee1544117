# cmu constraints

# Read a setting from a Tcl or environment variable
proc cmu_setting {name default} {
  if {[info exists ::$name]} {
    return [set ::$name]
  }
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

# Modes: func and shift for sign-off, flow (the default) for implementation.
set sdc_mode [cmu_setting SIGNOFF_MODE flow]
if {$sdc_mode ni {func shift flow}} {
  error "cmu.sdc: unknown mode $sdc_mode"
}

# Core clock and AXI4-Lite clock, from one source with rising edges aligned
if {$sdc_mode eq "shift"} {
  set clk_period 10000
  set aclk_period 10000
} else {
  set clk_period [cmu_setting CLK_PERIOD 909]
  set aclk_period [expr {2 * $clk_period}]
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name aclk -period $aclk_period [get_ports aclk]
set_clock_uncertainty -setup 25 [get_clocks {clk aclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk aclk}]

# Skew of aclk against clk at the block's pins, up to CLK_ACLK_SKEW ps either
# way, on every path between the two clocks in both directions: a chip that
# makes aclk from clk by a divider flop delivers it late by tens of ps. The
# inter-clock uncertainty replaces the clock's own, so it carries both.
set clk_aclk_skew [cmu_setting CLK_ACLK_SKEW 50]
foreach {from to} {clk aclk aclk clk} {
  set_clock_uncertainty -from [get_clocks $from] -to [get_clocks $to] -setup [expr {25 + $clk_aclk_skew}]
  set_clock_uncertainty -from [get_clocks $from] -to [get_clocks $to] -hold [expr {8 + $clk_aclk_skew}]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# A view that exists only at the typical corner carries 10% each way. The
# tile comes with slow and fast views, so this binds only where a bank
# macro is timed flat.
set typical_only [get_lib_cells -quiet */fakeregfile_64x64]
if {[llength $typical_only]} {
  set_timing_derate -early 0.90 -cell_delay $typical_only
  set_timing_derate -late 1.10 -cell_delay $typical_only
}

# Hold the test controls low in func, where the tester drives neither.
if {$sdc_mode eq "func"} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# Hold the test controls high in shift, so every clock gate is open and every flop shifts.
if {$sdc_mode eq "shift"} {
  set_case_analysis 1 [get_ports {scan_en test_mode}]
}

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets against the mean clock arrival. In shift every port gets half the period.
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set aclk_outside [at_mean_arrival aclk]
if {$sdc_mode eq "shift"} {
  set router_share 0.5
  set fft_share 0.5
  set axi_share 0.5
} else {
  set router_share 0.4
  set fft_share 0.5
  set axi_share 0.45
}

# Router link
set router_inputs [get_ports {rtr_valid rtr_data[*]}]
set router_outputs [get_ports rtr_ready]
set_input_delay {*}$clk_outside -max [expr {$router_share * $clk_period}] $router_inputs
set_input_delay {*}$clk_outside -min 0 $router_inputs
set_output_delay {*}$clk_outside -max [expr {$router_share * $clk_period}] $router_outputs
set_output_delay {*}$clk_outside -min 0 $router_outputs

# FFT link
set fft_inputs [get_ports fft_ready]
set fft_outputs [get_ports {fft_valid fft_data[*] fft_last}]
set_input_delay {*}$clk_outside -max [expr {$fft_share * $clk_period}] $fft_inputs
set_input_delay {*}$clk_outside -min 0 $fft_inputs
set_output_delay {*}$clk_outside -max [expr {$fft_share * $clk_period}] $fft_outputs
set_output_delay {*}$clk_outside -min 0 $fft_outputs

# AXI4-Lite, on its own clock
set axi_inputs [get_ports {axil_awvalid axil_awaddr[*] axil_wvalid axil_wdata[*] axil_wstrb[*]
  axil_bready axil_arvalid axil_araddr[*] axil_rready}]
set axi_outputs [get_ports {axil_awready axil_wready axil_bvalid axil_bresp[*]
  axil_arready axil_rvalid axil_rdata[*] axil_rresp[*]}]
set_input_delay {*}$aclk_outside -max [expr {$axi_share * $aclk_period}] $axi_inputs
set_input_delay {*}$aclk_outside -min 0 $axi_inputs
set_output_delay {*}$aclk_outside -max [expr {$axi_share * $aclk_period}] $axi_outputs
set_output_delay {*}$aclk_outside -min 0 $axi_outputs

# Reset
set_input_delay {*}$clk_outside -max [expr {0.5 * $clk_period}] [get_ports rst_n]
set_input_delay {*}$clk_outside -min 0 [get_ports rst_n]

# Scan ports
if {[info exists ::env(CMU_SCAN_SDC)]} {
  source $::env(CMU_SCAN_SDC)
}
