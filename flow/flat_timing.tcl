source $::env(FLOW_DIR)/kit.tcl
set_thread_count $::env(NUM_THREADS)
set started [clock milliseconds]

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set top $::env(FLAT_TOP)
set name $::env(REPORT_DIR)/flat_${corner}_$mode
file delete $name.rpt $name.paths.rpt $name.check_setup.rpt

proc fail {text} {
  puts "FAIL flat timing: $text"
  exit 1
}

# PORT REFERENCE
# The top's port budgets count from the register nearest the mean clock arrival over the top's
# own registers, as in the top's own timing, where each engine is one cell. Flat, that mean
# would take in every engine register too. So a first session of the top alone, with the
# engine's view of this corner, records the registers that the top's constraints pick, and
# the flat session names them.
if {[info exists ::env(FLAT_REFERENCE_PASS)]} {
  foreach lib [concat [kit_libraries $corner] $::env(FLAT_MACRO_LIBS) $::env(FLAT_BLOCK_LIB)] {
    read_liberty $lib
  }
  read_verilog $::env(FLAT_TOP_NETLIST)
  link_design $top
  read_spef $::env(FLAT_TOP_PARASITICS)
  set ::clock_tree_built 1
  source $::env(FLAT_SDC)
  # The same call as the SDC's, in the same session, picks the same register.
  set channel [open $::env(FLAT_REFERENCE) w]
  foreach clock {clk pclk} {
    set words [at_mean_arrival $clock]
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} {
      close $channel
      fail "the top's constraints pick no reference register for $clock"
    }
    puts $channel "$clock\t[get_full_name [lindex $words $at+1]]"
  }
  close $channel
  puts "reference registers of $top at $corner, $mode: [exec cat $::env(FLAT_REFERENCE)]"
  exit 0
}
if {![file exists $::env(FLAT_REFERENCE)]} {
  fail "the reference registers $::env(FLAT_REFERENCE) are missing"
}
set ::flat_reference_pins {}
foreach line [split [string trim [exec cat $::env(FLAT_REFERENCE)]] \n] {
  lassign [split $line \t] clock pin_name
  dict set ::flat_reference_pins $clock $pin_name
}

# ONE CORNER
foreach lib [concat [kit_libraries $corner] $::env(FLAT_MACRO_LIBS)] {
  read_liberty $lib
}

# BOTH LEVELS, LINKED WITH THEIR HIERARCHY
foreach netlist $::env(FLAT_NETLISTS) {
  if {![file exists $netlist]} {
    fail "netlist $netlist is missing"
  }
  read_verilog $netlist
}
link_design -hier $top

# Cells found in no Liberty file link as empty boxes. The netlists keep the taps, which have no
# pins, and any other box is a cell that the timer cannot see.
set physical 0
set unlinked {}
foreach cell [get_cells -hierarchical -quiet -filter "is_hierarchical == 0" *] {
  if {[get_property $cell liberty_cell] ne "NULL"} continue
  if {[llength [get_pins -quiet -of_objects $cell]]} {
    lappend unlinked [get_full_name $cell]
  } else {
    incr physical
  }
}
if {[llength $unlinked]} {
  fail "[llength $unlinked] instances are in no netlist or Liberty file, such as [lindex $unlinked 0]"
}

# A module that no netlist defines links as an empty box of its own name, so every copy of the
# block must come out hierarchical, with cells inside it.
set block $::env(FLAT_BLOCK)
set copies [lsort [get_cells -quiet -filter "ref_name == $block" *]]
if {![llength $copies]} {
  fail "no instance of $block in $top"
}
set copy_names [lmap copy $copies {get_full_name $copy}]
set linked {}
foreach copy $copies {
  set cells [llength [get_cells -quiet [get_full_name $copy]/*]]
  if {![get_property $copy is_hierarchical] || !$cells} {
    fail "[get_full_name $copy] is not linked to a netlist of $block"
  }
  lappend linked [get_full_name $copy] $cells
}

# PARASITICS
# A plain file is the top's own. BLOCK=FILE serves every copy of a block and INSTANCE=FILE
# one copy, which wins over its block's file.
set top_parasitics ""
set parasitics {}
foreach entry $::env(FLAT_PARASITICS) {
  if {[regexp {^([^=]+)=(.*)$} $entry -> key file]} {
    if {$key eq $block} {
      foreach copy $copy_names {
        if {![dict exists $parasitics $copy]} {
          dict set parasitics $copy $file
        }
      }
    } elseif {$key in $copy_names} {
      dict set parasitics $key $file
    } else {
      fail "parasitics $entry name neither $block nor one of its copies"
    }
  } else {
    set top_parasitics $entry
  }
}
foreach copy $copy_names {
  if {![dict exists $parasitics $copy]} {
    fail "no parasitics for $copy"
  }
}
foreach file [concat [list $top_parasitics] [dict values $parasitics]] {
  if {$file eq "" || ![file exists $file]} {
    fail "parasitics [expr {$file eq "" ? "of $top" : $file}] are missing"
  }
}
read_spef $top_parasitics
dict for {copy file} $parasitics {
  read_spef -path $copy $file
}

# Share of driver pins with parasitics, for the top and for each copy
with_output_to_variable unannotated {report_parasitic_annotation -report_unannotated}
set missing [dict create $top 0]
foreach copy $copy_names {
  dict set missing $copy 0
}
foreach line [split $unannotated \n] {
  set pin [string trim $line]
  if {$pin eq "" || [string match "Found *" $pin]} continue
  set owner $top
  foreach copy $copy_names {
    if {[string match $copy/* $pin]} {
      set owner $copy
      break
    }
  }
  dict incr missing $owner
}
set top_leaves [get_cells -quiet -filter "is_hierarchical == 0" *]
set drivers [dict create $top [expr {[llength [get_pins -quiet -of_objects $top_leaves -filter "direction == output"]] \
  + [llength [all_inputs]]}]]
foreach copy $copy_names {
  dict set drivers $copy [llength [get_pins -quiet -of_objects [get_cells -quiet $copy/*] -filter "direction == output"]]
}

# CONSTRAINTS
# The mode's SDC of the top, with the tree built: its port budgets count from the registers
# that the first session recorded.
set ::clock_tree_built 1
dict for {clock pin_name} $::flat_reference_pins {
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL" || $pin eq ""} {
    fail "the reference register pin $pin_name of $clock is not in the flat design"
  }
  dict set ::flat_reference_pins $clock $pin
}
source $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# The engine's SRAM has a typical view only. The engine's SDC gives it twice the derate, and
# the top's SDC names only its own SRAM, so the block's share is set here.
foreach sram $::env(FLAT_BLOCK_SRAMS) {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$sram]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$sram]
}

check_setup -verbose > $name.check_setup.rpt

# WHOLE HIERARCHY
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]

# BOUNDARY AND INSIDE PATHS
# One search a copy, a check and a group. The worst path of each goes to the path report.
set port_groups {
  broadcast in  {bcast_valid bcast_data* load_valid load_data*}
  broadcast out {bcast_credit}
  leaf in       {leaf_credit}
  leaf out      {leaf_valid leaf_data*}
}
set paths {}
set inside {}
set report [open $name.paths.rpt w]
puts $report "Flat timing of $top, corner $corner, mode $mode"
close $report
foreach check {setup hold} delay {max min} {
  foreach copy $copy_names {
    set searches {}
    foreach {group direction ports} $port_groups {
      set pins [get_pins -quiet [lmap port $ports {string cat $copy/ $port}]]
      if {![llength $pins]} {
        fail "no pins $ports on $copy"
      }
      lappend searches "$group $direction" [list -through $pins]
    }
    set cells [get_cells $copy/*]
    lappend searches "inside" [list -from $cells -to $cells]
    foreach {label options} $searches {
      set ends [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1 {*}$options]
      if {![llength $ends]} {
        lappend paths [list $check $copy $label none - -]
        continue
      }
      set end [lindex $ends 0]
      set slack [get_property $end slack]
      lappend paths [list $check $copy $label [format %.2f $slack] \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
      if {$label eq "inside"} {
        dict lappend inside $check $slack
      }
      set report [open $name.paths.rpt a]
      puts $report "\n$check, $copy, $label"
      close $report
      report_checks -path_delay $delay -sort_by_slack -group_path_count 1 -format full_clock -digits 2 \
        {*}$options >> $name.paths.rpt
    }
  }
}

# WORST ENDS OVER THE WHOLE HIERARCHY
set report [open $name.paths.rpt a]
puts $report "\nworst ends, setup and hold"
close $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end >> $name.paths.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end >> $name.paths.rpt
report_checks -path_delay max -group_path_count 1 -format full_clock -digits 2 >> $name.paths.rpt

# THE BLOCK'S OWN FIGURES
# Its last summary after extraction, at this corner (after the ECO where it has one). Those come from the layout's session,
# with both corners loaded and scan_en held at 0 for setup only.
set role [dict get {SS slow FF fast} $corner]
if {![file exists $::env(FLAT_BLOCK_REPORT)]} {
  fail "the block's route summary $::env(FLAT_BLOCK_REPORT) is missing"
}
set channel [open $::env(FLAT_BLOCK_REPORT)]
set text [read $channel]
close $channel
set extracted [string last "detailed route, extracted" $text]
if {$extracted < 0 || ![regexp -line "^\\s*$role\\s+setup WNS\\s+(\\S+)\\s+TNS\\s+\\S+\\s+hold WNS\\s+(\\S+)" \
    [string range $text $extracted end] -> own_setup own_hold]} {
  fail "no extracted $role line in $::env(FLAT_BLOCK_REPORT)"
}

# SUMMARY
# Every line is read by the flow gate, which fails on any that it does not know.
set summary [open $name.rpt w]
puts $summary "flat $top corner $corner mode $mode"
foreach netlist $::env(FLAT_NETLISTS) {
  puts $summary "netlist $netlist"
}
puts $summary "parasitics $top $top_parasitics"
dict for {copy file} $parasitics {
  puts $summary "parasitics $copy $file"
}
foreach {copy cells} $linked {
  puts $summary "linked $copy $block cells $cells"
}
puts $summary "boxes physical $physical unlinked [llength $unlinked]"
dict for {owner count} $drivers {
  set share [expr {$count ? 100.0 * ($count - [dict get $missing $owner]) / $count : 0.0}]
  puts $summary [format "annotated %s drivers %d unannotated %d share %.2f" $owner $count [dict get $missing $owner] $share]
}
puts $summary [format "slack setup wns %.2f tns %.2f" $setup_wns $setup_tns]
puts $summary [format "slack hold wns %.2f tns %.2f" $hold_wns $hold_tns]
foreach path $paths {
  lassign $path check copy label slack from to
  puts $summary "path $check $copy [string map {" " _} $label] $slack from $from to $to"
}
foreach check {setup hold} own [list $own_setup $own_hold] {
  set worst [expr {[dict exists $inside $check] ? [format %.2f [tcl::mathfunc::min {*}[dict get $inside $check]]] : "none"}]
  puts $summary [format "block %s inside %s own %.2f" $check $worst $own]
}
set peak unknown
if {![catch {open /proc/self/status} channel]} {
  if {[regexp {VmHWM:\s+(\d+)} [read $channel] -> kilobytes]} {
    set peak [expr {$kilobytes / 1024}]
  }
  close $channel
}
puts $summary [format "session wall %.1f s peak %s MB threads %d" [expr {([clock milliseconds] - $started) / 1000.0}] \
  $peak $::env(NUM_THREADS)]
puts $summary "end"
close $summary
puts [exec cat $name.rpt]
