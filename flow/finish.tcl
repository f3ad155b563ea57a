# FILLERS AND SUPPLIES
# The grid stage's connection rules are not kept in the database, so they are given again here:
# without them the fillers and every cell added since the grid were left with unconnected
# supply pins.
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
timing_summary $finish_title
puts $summary "  cell area [cell_area] um2"
set violations [regexp -all {violation type} [exec cat $::env(REPORT_DIR)/route_drc.rpt]]
puts $summary "  router violations $violations"
close $summary
check_setup -verbose > $::env(REPORT_DIR)/route_check_setup.rpt

# REPORTS
set report $::env(REPORT_DIR)/route.rpt
report_design_area > $report
foreach corner {slow fast} {
  report_clock_latency -scenes $corner >> $report
  report_clock_skew -scenes $corner >> $report
}
report_tns >> $report
report_checks -path_delay max -group_path_count 5 >> $report
report_checks -path_delay min -group_path_count 5 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts [exec cat $summary_file]
puts [exec cat $report]
