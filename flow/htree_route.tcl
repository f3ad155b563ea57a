source $::env(FLOW_DIR)/corners.tcl
read_db $::env(LEVEL_DIR)/cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
if {[info exists ::env(PNR_SETTINGS)]} {
  source $::env(PNR_SETTINGS)
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_LAYERS)
source $::env(FLOW_DIR)/htree_taps.tcl
source $::env(FLOW_DIR)/htree_nets.tcl
set level $::env(LEVEL_DIR)
set block [ord::get_db_block]
set tree [htree_nets]
set names [lmap net $tree {$net getName}]
set summary_file $::env(REPORT_DIR)/htree_route.rpt
set summary [open $summary_file w]
puts $summary "[llength $names] H-tree nets: [join $names {, }]"

# GLOBAL ROUTE OF THE TREE
set_nets_to_route $names
global_route -congestion_report_file $::env(REPORT_DIR)/congestion_htree.rpt -verbose

# TAP SIZES
# The junctions and the spine tap are sized here, on the tree's own global routes: a new size
# moves a buffer's pins, and the tree's wires stay as this stage draws them.
puts $summary [format "taps within %.1f ps on the tree's global routes, after sizing" [size_taps -global_routing]]
global_route -congestion_report_file $::env(REPORT_DIR)/congestion_htree.rpt

# DETAILED ROUTE OF THE TREE
# The detailed router also routes nets that have no global route, so every other net is held
# for this route, as the tree's nets are in the later ones.
set others {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getName] ni $names} {
    lappend others $net
  }
}
hold_nets $others
detailed_route -output_drc $::env(REPORT_DIR)/htree_route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
release_nets $others

# REPORT
# Only the tree may have wires here, each of its nets must have them, and no later route mends
# a violation on them.
set wired [lmap net [$block getNets] {expr {[$net getWire] ne "NULL" ? [$net getName] : [continue]}}]
puts $summary "nets with wires: [join $wired {, }]"
set violations [regexp -all {violation type} [exec cat $::env(REPORT_DIR)/htree_route_drc.rpt]]
puts $summary "router violations $violations"
close $summary
puts [exec cat $summary_file]
if {[lsort $wired] ne [lsort $names]} {
  error "the tree's route left wires on other nets or none on a tree net"
}
if {$violations} {
  error "the tree's route left $violations router violations"
}

write_db $level/htree_route.odb
write_def $level/htree_route.def
