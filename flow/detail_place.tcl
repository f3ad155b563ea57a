source $::env(FLOW_DIR)/lef.tcl
source $::env(FLOW_DIR)/libraries.tcl
read_def $::env(LEVEL_DIR)/2_2_scan_stitch.def
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# PORT BUFFERS AND ELECTRICAL REPAIR
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
estimate_parasitics -placement
set report $::env(REPORT_DIR)/place.rpt
report_design_area > $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_tns >> $report
report_checks -path_delay max -group_path_count 5 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts [exec cat $report]

write_db $::env(LEVEL_DIR)/place.odb
write_def $::env(LEVEL_DIR)/place.def
