source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/repair.tcl
read_db $::env(LEVEL_DIR)/place.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_dont_use $::env(DONT_USE_CELLS)
if {[info exists ::env(PNR_SETTINGS)]} {
  source $::env(PNR_SETTINGS)
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_LAYERS)
source $::env(FLOW_DIR)/clock_sinks.tcl
set block [ord::get_db_block]

# H-TREE, TOP ONLY
# The top's own trees start at the spine tap and at each other clock's port, so the H-tree
# above the spine tap is not buffered again.
set tree_nets {}
if {[info exists ::env(ENGINE_PATTERN)]} {
  source $::env(FLOW_DIR)/htree.tcl
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set net [[$block findBTerm [get_full_name $source]] getNet]
      if {[$net getName] eq [$clock_net getName]} {
        lappend tree_nets htree_tap_spine_clk
      } else {
        lappend tree_nets [$net getName]
      }
    }
  }
}

# SRAM CLOCK PINS OFF
set srams [detach_sram_clocks]

# CLOCK TREE
estimate_parasitics -placement
set tree_options [list -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS)]
if {[llength $tree_nets]} {
  lappend tree_options -clk_nets $tree_nets
}
if {[info exists ::tree_limits]} {
  lappend tree_options {*}$::tree_limits
}
clock_tree_synthesis {*}$tree_options

# SRAM CLOCK PINS ON THE REGISTER TREE
set sram_leaves [attach_sram_clocks $srams $::env(SRAM_CLOCK_BUFFER)]
puts [join $sram_leaves \n]

# CONSTRAINTS AGAIN, WITH PORT BUDGETS FROM THE TREE
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
if {[info exists ::env(ENGINE_PATTERN)]} {
  source $::env(FLOW_DIR)/htree_balance.tcl
}
detailed_placement
estimate_parasitics -placement
set report $::env(REPORT_DIR)/cts.rpt
report_clock_latency -scenes slow > $report
report_clock_skew -scenes slow >> $report
report_clock_latency -scenes fast >> $report
report_clock_skew -scenes fast >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report

# TIMING REPAIR AT BOTH CORNERS
repair_setup_and_hold $::env(SETUP_MARGIN) $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_design_area >> $report
foreach corner {slow fast} {
  report_clock_latency -scenes $corner >> $report
  report_clock_skew -scenes $corner >> $report
}
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_tns >> $report
report_checks -path_delay max -group_path_count 5 >> $report
report_checks -path_delay min -group_path_count 5 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts [exec cat $report]

write_db $::env(LEVEL_DIR)/cts.odb
write_def $::env(LEVEL_DIR)/cts.def
