source $::env(FLOW_DIR)/corners.tcl
read_db $::env(LEVEL_DIR)/cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_LAYERS)
set report $::env(REPORT_DIR)/route.rpt
set level $::env(LEVEL_DIR)

# Setup is reported on functional paths (scan_en held at 0), hold with scan_en free.
proc timing_summary {title} {
  puts $::summary "\n$title"
  foreach corner {slow fast} {
    set_case_analysis 0 [get_ports scan_en]
    set setup [worst_slack -max -scene $corner]
    set total [total_negative_slack -max -scene $corner]
    unset_case_analysis [get_ports scan_en]
    puts $::summary [format "  %-5s setup WNS %9.2f  TNS %12.2f  hold WNS %9.2f" $corner \
      $setup $total [worst_slack -min -scene $corner]]
  }
  flush $::summary
}
set summary [open $::env(REPORT_DIR)/route_summary.rpt w]

# GLOBAL ROUTE
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
global_route -congestion_report_file $::env(REPORT_DIR)/congestion.rpt -verbose
estimate_parasitics -global_routing
timing_summary "global route"
write_db $level/5_1_global_route.odb

# TIMING REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/congestion_repair.rpt
estimate_parasitics -global_routing
timing_summary "global route, repaired"
write_db $level/5_2_global_route_repair.odb

# ANTENNAS
# The kit's LEF has no antenna rules, so this finds nothing on ASAP7; it stays for a kit that has them.
set antennas [check_antennas]
puts $summary "\nantenna violations after global route: $antennas"

# DETAILED ROUTE
detailed_route -output_drc $::env(REPORT_DIR)/route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
write_db $level/5_3_detail_route.odb

# FILLERS
# The supply rules are not kept in the database, so they are given again for the fillers.
filler_placement $::env(FILL_CELLS)
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose
write_db $level/final.odb
write_def $level/final.def

# PARASITICS AND NETLIST
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $level/final.spef
write_verilog -remove_cells $::env(FILL_CELLS) $level/final.v
read_spef $level/final.spef
timing_summary "detailed route, extracted"
close $summary
check_setup -verbose > $::env(REPORT_DIR)/route_check_setup.rpt

# REPORTS
report_design_area > $report
report_clock_latency >> $report
report_clock_skew >> $report
report_tns >> $report
report_checks -path_delay max -group_path_count 5 >> $report
report_checks -path_delay min -group_path_count 5 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts [exec cat $::env(REPORT_DIR)/route_summary.rpt]
puts [exec cat $report]
