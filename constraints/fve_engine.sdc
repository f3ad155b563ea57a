# MODE
# The sign-off modes set sdc_mode to func or shift and then read this file.
# Layout reads it alone (flow), with scan_en free so that shift paths get hold
# repair. Timing views are written with sdc_mode views: without the input
# drivers, which a view would count into every arc, and without the derates,
# which the top applies to the view itself.
if {![info exists sdc_mode]} {
  set sdc_mode flow
}

# CLOCKS
if {$sdc_mode eq "shift"} {
  set clock_period 10000
} else {
  set clock_period 714
}
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# TEST CONTROLS
if {$sdc_mode eq "shift"} {
  # Shift: scan enable on, and test_mode set as at the top during scan
  set_case_analysis 1 [get_ports {scan_en test_mode}]
} elseif {$sdc_mode eq "flow"} {
  # Layout keeps scan_en free so that shift paths get hold repair
  set_case_analysis 0 [get_ports test_mode]
} else {
  # Functional operation: scan off
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# DRIVERS AND LOADS
if {$sdc_mode ne "views"} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# VARIATION
if {$sdc_mode ne "views"} {
  set_timing_derate -early -cell_delay -net_delay 0.95
  set_timing_derate -late -cell_delay -net_delay 1.05

  # The SRAM has a typical view only, so it carries twice the derate
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]
}

# PORT BUDGETS
# Each boundary path leaves the top 330 ps between its mean clock arrival and
# the engine pin, and 70 ps for the clock that the two levels do not share:
# 55 ps of derate on up to 520 ps a side and 15 ps between taps. The hold
# margin for that clock, 45 ps at the fast corner, is taken on the engine side,
# so the top needs no hold repair at the boundary.
# Shift gives every port 40% of its 10 ns period
if {$sdc_mode eq "shift"} {
  set input_budget 4000
  set output_budget 4000
} else {
  set input_budget 400
  set output_budget 400
}
set hold_margin 45

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]

set inputs [get_ports {rst_n bcast_valid bcast_data* load_valid load_data* leaf_credit scan_in*}]
set outputs [get_ports {bcast_credit leaf_valid leaf_data* status_idle status_error scan_out*}]
set_input_delay {*}$core_clock -max $input_budget $inputs
set_input_delay {*}$core_clock -min -$hold_margin $inputs
set_output_delay {*}$core_clock -max $output_budget $outputs
set_output_delay {*}$core_clock -min -$hold_margin $outputs

# Layout times scan_en as a port, so that it gets a buffer tree
if {$sdc_mode eq "flow"} {
  set_input_delay {*}$core_clock -max $input_budget [get_ports scan_en]
  set_input_delay {*}$core_clock -min -$hold_margin [get_ports scan_en]
}
