source $::env(FLOW_DIR)/corners.tcl
read_db $::env(LEVEL_DIR)/final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(LEVEL_DIR)/final.spef
source $::env(FLOW_DIR)/htree_taps.tcl
set level $::env(LEVEL_DIR)

# H-TREE TRIM
# This session extracts nothing, so the router's patches stay in the database that it writes.
set spread [trim_taps]

# LEVEL TRIM
set channel [open $::env(ENGINE_LATENCY_FILE)]
set target [string trim [read $channel]]
close $channel
set latency [trim_level $target]
set spread [tap_spread ""]

set report [open $::env(REPORT_DIR)/htree_trim.rpt w]
puts $report [format "taps within %.1f ps after trimming" $spread]
puts $report [format "top tree %.1f ps at SS below the spine tap, engines %.1f ps" $latency $target]
puts $report "\ntap                      SS ps     FF ps"
set slow [tap_arrivals slow]
set fast [tap_arrivals fast]
foreach name [dict keys $slow] {
  puts $report [format "%-22s %8.1f  %8.1f" $name [dict get $slow $name] [dict get $fast $name]]
}
close $report
puts [exec cat $::env(REPORT_DIR)/htree_trim.rpt]

write_db $level/final.odb
write_def $level/final.def
write_verilog -remove_cells $::env(FILL_CELLS) $level/final.v
