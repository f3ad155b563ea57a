source $::env(FLOW_DIR)/kit.tcl
set_thread_count $::env(NUM_THREADS)

# LIMITS (the specification's)
set insertion_limit 650.0             ;# ps, clk pin to any flop or SRAM
set skew_limit 120.0                  ;# ps
set tap_limit 15.0                    ;# ps, between the five H-tree taps
set tap_count 5
set level_limit 5.0                   ;# ps at SS, between the top's and the engines' mean arrivals

set failures 0
proc verdict {ok text} {
  if {!$ok} {
    incr ::failures
  }
  puts "[expr {$ok ? "PASS" : "FAIL"}] $text"
}

# DESIGN
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef {fakeram_256x128 fakeram_256x64} {
  read_lef $platform/lef/$lef.lef
}
define_corners slow fast
foreach corner {slow fast} kit {SS FF} {
  foreach lib [kit_libraries $kit] {
    read_liberty -corner $corner $lib
  }
  foreach lib {fakeram_256x128 fakeram_256x64} {
    read_liberty -corner $corner $platform/lib/NLDM/$lib.lib
  }
}
foreach netlist $::env(CHECK_NETLISTS) {
  if {![file exists $netlist]} {
    verdict 0 "netlist $netlist is missing"
    exit 1
  }
  read_verilog $netlist
}
link_design -hier $::env(CHECK_TOP)

# One parasitics file per level and corner: [CORNER:]FILE for the top, and [CORNER:]MODULE=FILE
# for every instance of a block, whose names are read from the netlists. CORNER is slow or fast;
# an entry without it serves both corners.
set texts {}
set parasitics_read {}
foreach netlist $::env(CHECK_NETLISTS) {
  set channel [open $netlist]
  lappend texts [read $channel]
  close $channel
}
foreach entry $::env(CHECK_PARASITICS) {
  if {![regexp {^(?:(slow|fast):)?(?:(\w+)=)?(.+)$} $entry -> corner module file] || ![file exists $file]} {
    verdict 0 "parasitics $entry are missing"
    exit 1
  }
  set scope [expr {$corner eq "" ? {} : [list -corner $corner]}]
  set label [expr {$corner eq "" ? "both corners" : "the $corner corner"}]
  foreach read_corner [expr {$corner eq "" ? {slow fast} : $corner}] {
    dict lappend parasitics_read [expr {$module eq "" ? "top" : $module}] $read_corner
  }
  if {$module eq ""} {
    read_spef {*}$scope $file
    puts "$file read for the top at $label"
    continue
  }
  set names {}
  foreach text $texts {
    foreach {- name} [regexp -all -inline -line "^\\s*$module\\s+\\\\?(\\S+)\\s*\\(" $text] {
      lappend names $name
    }
  }
  if {![llength $names]} {
    verdict 0 "no instance of $module for $file"
    exit 1
  }
  foreach name $names {
    read_spef {*}$scope -path $name $file
  }
  puts "$file read for [join $names {, }] at $label"
}
# Every level that has parasitics has them at both corners.
dict for {level corners} $parasitics_read {
  foreach corner {slow fast} {
    if {$corner ni $corners} {
      verdict 0 "no parasitics for $level at the $corner corner"
      exit 1
    }
  }
}

# The clock port has the driver that the constraints and the sign-off command give it.
create_clock -name clk -period 714 [get_ports clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
set_propagated_clock [all_clocks]

# Rising arrival at a pin in one corner, in ps; the late one, so derates are left aside.
proc arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return ""
  }
  return $late
}

# SINKS
set sinks [get_pins -quiet [all_registers -rise_clock clk -edge_triggered -clock_pins]]
foreach sram [get_cells -quiet -hierarchical -filter "ref_name =~ fakeram*"] {
  lappend sinks {*}[get_pins -quiet [get_full_name $sram]/clk]
}
set sinks [lsort -unique $sinks]
set taps [get_pins -quiet -hierarchical htree_tap_*/Y]
puts "[llength $sinks] flop and SRAM clock pins, [llength $taps] H-tree taps"
verdict [expr {[llength $sinks] > 0}] "clock sinks found"
if {$::env(CHECK_TAPS)} {
  verdict [expr {[llength $taps] == $tap_count}] "[llength $taps] H-tree taps, $tap_count expected"
}

foreach corner {slow fast} {
  puts "\n$corner corner"

  # TAPS
  if {$::env(CHECK_TAPS) && [llength $taps]} {
    set values {}
    foreach pin [lsort $taps] {
      set time [arrival $pin $corner]
      if {$time eq ""} {
        verdict 0 "no clk arrival at tap [get_full_name $pin]"
        continue
      }
      lappend values $time
      puts [format "  tap %-28s %8.1f ps" [get_full_name $pin] $time]
    }
    if {[llength $values]} {
      set spread [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
      verdict [expr {$spread <= $tap_limit}] [format "taps at %s within %.1f ps (limit %.0f)" $corner $spread $tap_limit]
    }
  }

  # ROOT
  set root [get_pins -quiet htree_root/Y]
  if {[llength $root]} {
    puts [format "  root     %8.1f ps at htree_root/Y" [arrival $root $corner]]
  }

  # INSERTION AND SKEW
  set level_times {}
  set earliest ""
  set latest ""
  set total 0.0
  set counted 0
  set missing 0
  foreach pin $sinks {
    set time [arrival $pin $corner]
    if {$time eq ""} {
      incr missing
      continue
    }
    set total [expr {$total + $time}]
    incr counted
    dict lappend level_times [expr {[regexp {^u_engine\d+/} [get_full_name $pin]] ? "engines" : "top"}] $time
    if {$earliest eq "" || $time < [lindex $earliest 0]} {
      set earliest [list $time [get_full_name $pin]]
    }
    if {$latest eq "" || $time > [lindex $latest 0]} {
      set latest [list $time [get_full_name $pin]]
    }
  }
  verdict [expr {$missing == 0}] "$counted of [llength $sinks] sinks have a clk arrival at $corner"
  if {!$counted} continue
  puts [format "  earliest %8.1f ps at %s" {*}$earliest]
  puts [format "  latest   %8.1f ps at %s" {*}$latest]
  puts [format "  mean     %8.1f ps" [expr {$total / $counted}]]
  dict for {level times} $level_times {
    puts [format "  %-8s mean %8.1f ps, earliest %8.1f, latest %8.1f, %d sinks" $level \
      [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::min {*}$times] \
      [tcl::mathfunc::max {*}$times] [llength $times]]
  }
  # LEVELS
  # The clock reserve of the engine port budgets allows 5 ps between the levels' means at SS.
  if {$corner eq "slow" && [dict exists $level_times top] && [dict exists $level_times engines]} {
    set means [lmap level {top engines} {
      set times [dict get $level_times $level]
      expr {[tcl::mathop::+ {*}$times] / [llength $times]}
    }]
    set gap [expr {abs([lindex $means 1] - [lindex $means 0])}]
    verdict [expr {$gap <= $level_limit}] [format "levels' means at %s within %.1f ps (limit %.0f)" $corner $gap $level_limit]
  }
  set insertion [lindex $latest 0]
  set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
  verdict [expr {$insertion <= $insertion_limit}] [format "insertion at %s %.1f ps (limit %.0f)" $corner $insertion $insertion_limit]
  verdict [expr {$skew <= $skew_limit}] [format "skew at %s %.1f ps (limit %.0f)" $corner $skew $skew_limit]
}

puts "\n[expr {$failures ? "CLOCK CHECK FAILED, $failures item(s)" : "CLOCK CHECK PASSED"}]"
exit [expr {$failures ? 1 : 0}]
