source $::env(FLOW_DIR)/kit.tcl
set_thread_count $::env(NUM_THREADS)
set started [clock milliseconds]

set corner $::env(REPORT_CORNER)
set mode $::env(REPORT_MODE)
set top $::env(REPORT_TOP)
set block $::env(REPORT_BLOCK)
set tap_count 5

proc fail {text} {
  puts "FAIL hand-off report: $text"
  exit 1
}

# ONE CORNER
foreach lib [concat [kit_libraries $corner] $::env(REPORT_MACRO_LIBS)] {
  read_liberty $lib
}

# BOTH LEVELS
foreach netlist $::env(REPORT_NETLISTS) {
  if {![file exists $netlist]} {
    fail "netlist $netlist is missing"
  }
  read_verilog $netlist
}
link_design -hier $top

set copies [lsort [lmap copy [get_cells -quiet -filter "ref_name == $block" *] {get_full_name $copy}]]
if {![llength $copies]} {
  fail "no instance of $block in $top"
}
foreach copy $copies {
  if {![get_property [get_cells $copy] is_hierarchical] || ![llength [get_cells -quiet $copy/*]]} {
    fail "$copy is not linked to a netlist of $block"
  }
}

# PARASITICS
# The top's own file, and the block's file for every copy, read under the copy's path.
lassign $::env(REPORT_PARASITICS) top_parasitics block_parasitics
foreach file [list $top_parasitics $block_parasitics] {
  if {$file eq "" || ![file exists $file]} {
    fail "parasitics $file are missing"
  }
}
read_spef $top_parasitics
foreach copy $copies {
  read_spef -path $copy $block_parasitics
}

# CONSTRAINTS
# The mode's SDC of the top, with its port budgets counted from the registers that a session
# of the top alone picked, as in flat timing.
set ::flat_reference_pins {}
foreach line [split [string trim [exec cat $::env(REPORT_REFERENCE)]] \n] {
  lassign [split $line \t] clock pin_name
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL" || $pin eq ""} {
    fail "the reference register pin $pin_name of $clock is not in the flat design"
  }
  dict set ::flat_reference_pins $clock $pin
}
set ::clock_tree_built 1
source $::env(REPORT_SDC)
set_propagated_clock [all_clocks]

# The block's SRAM has a typical view only and carries twice the derate, as in its own SDC.
foreach sram $::env(REPORT_BLOCK_SRAMS) {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$sram]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$sram]
}

set report [open $::env(REPORT_FILE) w]
puts $report "hand-off report $top corner $corner mode $mode"
foreach netlist $::env(REPORT_NETLISTS) {
  puts $report "netlist $netlist"
}
puts $report "parasitics $top $top_parasitics"
puts $report "parasitics [join $copies ,] $block_parasitics"
dict for {clock pin} $::flat_reference_pins {
  puts $report "reference $clock [get_full_name $pin]"
}

# CLOCK ARRIVALS
# Midway between the early and the late arrival, as the sign-off command's port references
# take it: with the symmetric derates of the SDC that is the arrival without them.
proc arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

proc spread {values} {
  expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

puts $report "\nclock arrivals from clk, ps"
set taps [lsort [lmap pin [get_pins -quiet -hierarchical htree_tap_*/Y] {get_full_name $pin}]]
if {[llength $taps] != $tap_count} {
  fail "[llength $taps] H-tree taps, $tap_count expected"
}
set tap_times {}
foreach pin [concat $taps htree_root/Y] {
  set time [arrival [get_pins -quiet $pin]]
  if {$time eq ""} {
    fail "no clk arrival at $pin"
  }
  puts $report [format "arrival %-24s %7.1f" $pin $time]
  if {$pin in $taps} {
    lappend tap_times $time
  }
}
puts $report [format "taps spread %.1f" [spread $tap_times]]

# SINKS BY LEVEL
# Flop and SRAM clock pins of clk. A copy's own figures count from the first cell input behind
# its clk pin, which stands for the pin.
set sinks [get_pins [all_registers -rise_clock clk -edge_triggered -clock_pins]]
foreach sram [get_cells -quiet -hierarchical -filter "ref_name =~ fakeram*"] {
  lappend sinks {*}[get_pins -quiet [get_full_name $sram]/clk]
}
set times [dict create $top {}]
foreach copy $copies {
  dict set times $copy {}
}
foreach pin [lsort -unique $sinks] {
  set name [get_full_name $pin]
  set time [arrival $pin]
  if {$time eq ""} {
    fail "no clk arrival at $name"
  }
  set owner $top
  foreach copy $copies {
    if {[string match $copy/* $name]} {
      set owner $copy
      break
    }
  }
  dict lappend times $owner $time
}

set all {}
dict for {owner values} $times {
  if {![llength $values]} {
    fail "no clk sink in $owner"
  }
  lappend all {*}$values
  puts $report [format "sinks %-10s count %6d min %7.1f mean %7.1f max %7.1f" $owner [llength $values] \
    [tcl::mathfunc::min {*}$values] [mean $values] [tcl::mathfunc::max {*}$values]]
}
puts $report [format "flat from clk: insertion %.1f skew %.1f" [tcl::mathfunc::max {*}$all] [spread $all]]
set values [dict get $times $top]
puts $report [format "own %-10s from clk: insertion %.1f skew %.1f" $top [tcl::mathfunc::max {*}$values] [spread $values]]
foreach copy $copies {
  set entry {}
  foreach pin [get_pins -quiet -of_objects [get_nets $copy/clk]] {
    if {[get_property $pin direction] eq "input" && ![get_property [get_cells -of_objects $pin] is_hierarchical]
        && [string match $copy/* [get_full_name $pin]]} {
      lappend entry $pin
    }
  }
  if {[llength $entry] != 1} {
    fail "$copy/clk drives [llength $entry] cell inputs inside the copy, one expected"
  }
  set start [arrival [lindex $entry 0]]
  set values [dict get $times $copy]
  puts $report [format "own %-10s from its clk pin (%.1f at %s): insertion %.1f skew %.1f" $copy $start \
    [get_full_name [lindex $entry 0]] [expr {[tcl::mathfunc::max {*}$values] - $start}] [spread $values]]
}

# HOLD
proc worst_path {options} {
  set ends [find_timing_paths -path_delay min -sort_by_slack -group_path_count 1 {*}$options]
  if {![llength $ends]} {
    return "none"
  }
  set end [lindex $ends 0]
  format "%.2f from %s to %s" [get_property $end slack] [get_full_name [get_property $end startpoint]] \
    [get_full_name [get_property $end endpoint]]
}

puts $report "\nhold slack, ps"
puts $report [format "hold flat wns %.2f" [worst_slack -min]]
set top_cells [get_cells -quiet -filter "is_hierarchical == 0" *]
puts $report "hold $top [worst_path [list -to [concat $top_cells [all_outputs]]]]"
foreach copy $copies {
  puts $report "hold $copy [worst_path [list -to [get_cells $copy/*]]]"
}

# ACROSS THE ENGINE BOUNDARY
# The worst path of each port group over the four copies, into the engines and out of them.
set groups {
  broadcast in {bcast_valid bcast_data*}  broadcast out {bcast_credit}
  load in {load_valid load_data*}
  leaf in {leaf_credit}                   leaf out {leaf_valid leaf_data*}
  status out {status_idle status_error}
  scan in {scan_in*}                      scan out {scan_out*}
  reset in {rst_n}
}
foreach {group direction ports} $groups {
  set pins {}
  foreach copy $copies {
    foreach port $ports {
      lappend pins {*}[get_pins -quiet $copy/$port]
    }
  }
  if {![llength $pins]} {
    fail "no pins $ports on the copies of $block"
  }
  puts $report "hold boundary $group $direction [worst_path [list -through $pins]]"
}

puts $report [format "\nsetup flat wns %.2f" [worst_slack -max]]
puts $report [format "session wall %.1f s threads %d" [expr {([clock milliseconds] - $started) / 1000.0}] \
  $::env(NUM_THREADS)]
puts $report "end"
close $report
puts [exec cat $::env(REPORT_FILE)]
