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

# TIMING REPAIR
# Functional paths only. Shift runs at 10 ns, and scan_en's budget into every
# scan flop would otherwise take the whole repair.
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
detailed_placement
check_placement -verbose

# REPORTS
# Functional timing, with scan_en still held at 0
estimate_parasitics -placement
set report $::env(REPORT_DIR)/place.rpt
report_design_area > $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_tns >> $report
report_checks -path_delay max -group_path_count 5 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts [exec cat $report]
check_setup -verbose > $::env(REPORT_DIR)/place_check_setup.rpt

write_db $::env(LEVEL_DIR)/place.odb
write_def $::env(LEVEL_DIR)/place.def
