source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/repair.tcl
# The top starts from the tree's own route, other levels from the clock tree.
if {[info exists ::env(ROUTE_DATABASE)]} {
  read_db $::env(ROUTE_DATABASE)
} else {
  read_db $::env(LEVEL_DIR)/cts.odb
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
if {[info exists ::env(PNR_SETTINGS)]} {
  source $::env(PNR_SETTINGS)
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_LAYERS)
set level $::env(LEVEL_DIR)
source $::env(FLOW_DIR)/htree_nets.tcl
set tree {}
if {[info exists ::env(ENGINE_PATTERN)]} {
  set tree [htree_nets]
}
set summary_file $::env(REPORT_DIR)/route_summary.rpt
set summary [open $summary_file w]

# GLOBAL ROUTE
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
global_route -congestion_report_file $::env(REPORT_DIR)/congestion.rpt -verbose
estimate_parasitics -global_routing
timing_summary "global route"
write_db $level/5_1_global_route.odb

# TIMING REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design
repair_setup_and_hold $::env(SETUP_MARGIN) 0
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
# The H-tree keeps the wires of its own route.
hold_nets $tree
detailed_route -output_drc $::env(REPORT_DIR)/route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
release_nets $tree
write_db $level/5_3_detail_route.odb

# A level with an ECO stage is finished there, on the repaired database.
if {[info exists ::env(ECO_STAGE)]} {
  close $summary
} else {
  set finish_title "detailed route, extracted"
  source $::env(FLOW_DIR)/finish.tcl
}
