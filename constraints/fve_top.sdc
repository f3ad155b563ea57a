# MODE
# The sign-off modes set sdc_mode to func or shift and then read this file.
# Layout reads it alone (flow), with scan_en free so that shift paths get hold
# repair.
if {![info exists sdc_mode]} {
  set sdc_mode flow
}

# CLOCKS
if {$sdc_mode eq "shift"} {
  set core_period 10000
  set apb_period 10000
} else {
  set core_period 714
  set apb_period 5000
}
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name pclk -period $apb_period [get_ports pclk]
set_clock_uncertainty -setup 21 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# TEST CONTROLS
if {$sdc_mode eq "shift"} {
  # Shift: scan enable on, and test_mode takes both reset synchronizers out of the path
  set_case_analysis 1 [get_ports {scan_en test_mode}]
} elseif {$sdc_mode eq "flow"} {
  # Layout keeps scan_en free so that shift paths get hold repair
  set_case_analysis 0 [get_ports test_mode]
} else {
  # Functional operation: scan off, resets through their synchronizers
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# VARIATION
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The SRAM has a typical view only, so it carries twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
# Flat timing across both levels names the registers that the top alone picks, since a mean
# over the flat design would take in every engine register as well.
if {[info exists ::flat_reference_pins]} {
  set core_clock [list -clock clk -reference_pin [dict get $::flat_reference_pins clk]]
  set apb_clock [list -clock pclk -reference_pin [dict get $::flat_reference_pins pclk]]
} else {
  set core_clock [at_mean_arrival clk]
  set apb_clock [at_mean_arrival pclk]
}

# Scan bits 0 to 15 pass to the engines, 16 to 18 are the top's clk chains and 19 its pclk chain
set core_scan_in {}
set core_scan_out {}
for {set bit 0} {$bit < 19} {incr bit} {
  lappend core_scan_in "scan_in\[$bit\]"
  lappend core_scan_out "scan_out\[$bit\]"
}

# Shift gives every port 40% of its 10 ns period. In functional mode the scan
# ports carry nothing. Bits 0 to 15 pass straight through to the engines,
# whose own budget is 400 ps, so 100 ps leaves about 190 ps for the route
# between the south edge and the engines' scan pins.
if {$sdc_mode eq "shift"} {
  set depth_budget 4000
  set pose_budget 4000
  set apb_budget 4000
  set scan_budget 4000
} else {
  set depth_budget 320
  set pose_budget 320
  set apb_budget 2500
  set scan_budget 100
}

# Depth input, west edge
set depth_inputs [get_ports {depth_valid depth_data* depth_sof depth_eol depth_eof depth_sensor}]
set_input_delay {*}$core_clock -max $depth_budget $depth_inputs
set_input_delay {*}$core_clock -min 0 $depth_inputs
set_output_delay {*}$core_clock -max $depth_budget [get_ports depth_ready]
set_output_delay {*}$core_clock -min 0 [get_ports depth_ready]

# Pose output, east edge
set pose_outputs [get_ports {pose_valid pose_data* pose_last}]
set_input_delay {*}$core_clock -max $pose_budget [get_ports pose_ready]
set_input_delay {*}$core_clock -min 0 [get_ports pose_ready]
set_output_delay {*}$core_clock -max $pose_budget $pose_outputs
set_output_delay {*}$core_clock -min 0 $pose_outputs

# APB, north edge
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb_clock -max $apb_budget $apb_inputs
set_input_delay {*}$apb_clock -min 0 $apb_inputs
set_output_delay {*}$apb_clock -max $apb_budget $apb_outputs
set_output_delay {*}$apb_clock -min 0 $apb_outputs

# Scan, south edge
set_input_delay {*}$core_clock -max $scan_budget [get_ports $core_scan_in]
set_input_delay {*}$core_clock -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_clock -max $scan_budget [get_ports $core_scan_out]
set_output_delay {*}$core_clock -min 0 [get_ports $core_scan_out]
set_input_delay {*}$apb_clock -max $scan_budget [get_ports {scan_in[19]}]
set_input_delay {*}$apb_clock -min 0 [get_ports {scan_in[19]}]
set_output_delay {*}$apb_clock -max $scan_budget [get_ports {scan_out[19]}]
set_output_delay {*}$apb_clock -min 0 [get_ports {scan_out[19]}]

# Layout times scan_en as a port, so that it gets a buffer tree
if {$sdc_mode eq "flow"} {
  set_input_delay {*}$core_clock -max $scan_budget [get_ports scan_en]
  set_input_delay {*}$core_clock -min 0 [get_ports scan_en]
  # Layout only: scan_en is timed against clk for its buffer tree, and the
  # tester changes it with both clocks stopped, so its path into the pclk
  # chain's flops is no clk-to-pclk transfer.
  set_false_path -from [get_ports scan_en] -to [get_clocks pclk]
}

# ASYNCHRONOUS RESETS
# rst_n and presetn are asserted at any time and enter through their
# synchronizers (in shift, through the test_mode bypass). Each is bounded to one
# period of the clock that it resets, and has no hold check.
# The input delays only give each pin its clock, so that no endpoint behind
# it is left without one; the bounds below replace the checks they start.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock pclk [get_ports presetn]
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay $apb_period -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# CLOCK DOMAIN CROSSINGS
# Registers by their name in the flat netlist. Synthesis keeps the units as
# modules, and there a level is parted by a slash instead of a dot.
proc crossing_registers {patterns} {
  set found [get_cells -quiet $patterns]
  if {[llength $found] == 0} {
    set found [get_cells -quiet [string map {. /} $patterns]]
  }
  return $found
}

# APB TO CORE
# The request is synchronized by u_request_sync. Bounded to one clk period, so
# that it reaches the synchronizer within a cycle of the faster clock.
set_max_delay $core_period -ignore_clock_latency \
  -from [crossing_registers {u_apb.request$*}] -to [crossing_registers {u_apb.u_request_sync.stage1$*}]
set_false_path -hold \
  -from [crossing_registers {u_apb.request$*}] -to [crossing_registers {u_apb.u_request_sync.stage1$*}]

# The held access is loaded on the pclk edge that raises the request and stays
# still until the acknowledge comes back. The clk side takes it at least two clk
# edges after the request reaches its synchronizer, so a bound of one clk
# period leaves a full cycle to spare.
set_max_delay $core_period -ignore_clock_latency \
  -from [crossing_registers {u_apb.hold_*}] -to [crossing_registers {u_apb.access_write$* u_apb.access_addr* u_apb.access_wdata*}]
set_false_path -hold \
  -from [crossing_registers {u_apb.hold_*}] -to [crossing_registers {u_apb.access_write$* u_apb.access_addr* u_apb.access_wdata*}]

# CORE TO APB
# The acknowledge is synchronized by u_ack_sync, bounded as the request.
set_max_delay $core_period -ignore_clock_latency \
  -from [crossing_registers {u_apb.acknowledge$*}] -to [crossing_registers {u_apb.u_ack_sync.stage1$*}]
set_false_path -hold \
  -from [crossing_registers {u_apb.acknowledge$*}] -to [crossing_registers {u_apb.u_ack_sync.stage1$*}]

# The core's synchronized reset tells the APB side through u_core_up_sync that
# the core is out of reset. Bounded as the request.
set_max_delay $core_period -ignore_clock_latency \
  -from [crossing_registers {u_core_reset_sync.stage2$*}] -to [crossing_registers {u_apb.u_core_up_sync.stage1$*}]
set_false_path -hold \
  -from [crossing_registers {u_core_reset_sync.stage2$*}] -to [crossing_registers {u_apb.u_core_up_sync.stage1$*}]

# Read data and error are registered in the core before the acknowledge rises
# and stay until the next access. The APB side takes them at least two pclk
# edges after the acknowledge reaches its synchronizer, so a bound of one clk
# period leaves ample room.
set_max_delay $core_period -ignore_clock_latency \
  -from [crossing_registers {u_regs.access_rdata* u_regs.access_error$*}] -to [crossing_registers {u_apb.apb_prdata* u_apb.apb_pslverr$*}]
set_false_path -hold \
  -from [crossing_registers {u_regs.access_rdata* u_regs.access_error$*}] -to [crossing_registers {u_apb.apb_prdata* u_apb.apb_pslverr$*}]
