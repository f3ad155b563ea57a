source $::env(FLOW_DIR)/corners.tcl
read_db $::env(LEVEL_DIR)/final.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]

# Worst slack at each end of one check, by end pin
proc end_slacks {scene delay count} {
  set slacks {}
  foreach path [find_timing_paths -scene $scene -path_delay $delay -group_path_count $count -endpoint_path_count 1 -unique_paths_to_endpoint] {
    dict set slacks [get_full_name [get_property $path endpoint]] [get_property $path slack]
  }
  return $slacks
}

# Each extraction in turn, the flow's first
set count $::env(COMPARE_ENDS)
set results {}
foreach name {flow signoff} file [list $::env(FLOW_SPEF) $::env(SIGNOFF_SPEF)] {
  if {![file exists $file]} {
    error "parasitics $file are missing"
  }
  read_spef $file
  dict set results $name setup [end_slacks slow max $count]
  dict set results $name hold [end_slacks fast min $count]
}

# DIFFERENCES
# Sign-off minus flow at the ends that both list; negative means that sign-off reads less slack.
foreach check {setup hold} {
  set flow [dict get $results flow $check]
  set signoff [dict get $results signoff $check]
  set differences {}
  foreach end [dict keys $flow] {
    if {[dict exists $signoff $end]} {
      lappend differences [expr {[dict get $signoff $end] - [dict get $flow $end]}]
    }
  }
  if {![llength $differences]} {
    error "no common ends for $check"
  }
  set worst_flow [tcl::mathfunc::min {*}[dict values $flow]]
  set worst_signoff [tcl::mathfunc::min {*}[dict values $signoff]]
  set mean [expr {[tcl::mathop::+ {*}$differences] / [llength $differences]}]
  puts [format "%-5s worst %8.2f ps flow, %8.2f ps sign-off; over %d common ends sign-off minus flow: mean %6.2f, least %6.2f, most %6.2f ps" \
    $check $worst_flow $worst_signoff [llength $differences] $mean \
    [tcl::mathfunc::min {*}$differences] [tcl::mathfunc::max {*}$differences]]
}
