# READ-BACK OF THE TOP'S VIEWS
# Reads the top's abstract and the timing view of one corner as the SoC would, and compares
# them with the routed database that they were written from (the table that write_port_slacks
# wrote in the views session of the same corner):
# - the abstract is a block of the die's size whose signal pins are the database's ports, with
#   the same directions, each with a shape;
# - a stand-in netlist that holds one fve_top and brings every pin out to a port of the same
#   name links against the timing view, whose pins have the database's directions;
# - with the same port delays on both, the worst setup and hold slack through every signal
#   port agrees with the database's within READBACK_TOLERANCE ps, and a port that has no path
#   in one has none in the other.
# Every failure is printed before the session ends with an error.
source $::env(FLOW_DIR)/port_slacks.tcl
set corner $::env(VIEW_CORNER)
set name fve_top
set tolerance $::env(READBACK_TOLERANCE)
set work $::env(READBACK_DIR)
file mkdir $work

set failures 0
proc fail {message} {
  global failures
  puts "FAIL read-back $::corner: $message"
  incr failures
}

# REFERENCE
set reference [dict create]
set channel [open $::env(READBACK_REFERENCE)]
while {[gets $channel line] >= 0} {
  set fields [split $line \t]
  if {[lindex $fields 0] eq "die"} {
    set die [lrange $fields 1 2]
    continue
  }
  if {[llength $fields] != 4} {
    error "unparsed line in $::env(READBACK_REFERENCE): $line"
  }
  dict set reference [lindex $fields 0] [lrange $fields 1 3]
}
close $channel
if {![info exists die] || [dict size $reference] == 0} {
  error "$::env(READBACK_REFERENCE) holds no die size or no port"
}

# ABSTRACT
read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
read_lef $::env(READBACK_LEF)
set master [[ord::get_db] findMaster $name]
if {$master eq "NULL"} {
  error "the abstract holds no macro $name"
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
if {[$master getType] ne "BLOCK"} {
  fail "the abstract's class is [$master getType], not BLOCK"
}
set size [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
foreach got $size want $die {
  if {abs($got - $want) > 0.001} {
    fail "the abstract is [join $size { x }] um, the die [join $die { x }] um"
    break
  }
}
set lef_pins [dict create]
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  set pin [$mterm getName]
  set shapes 0
  foreach mpin [$mterm getMPins] {
    incr shapes [llength [$mpin getGeometry]]
  }
  if {!$shapes} {
    fail "abstract pin $pin has no shape"
  }
  dict set lef_pins $pin [string tolower [$mterm getIoType]]
}
foreach port [dict keys $reference] {
  if {![dict exists $lef_pins $port]} {
    fail "port $port of the database is not a pin of the abstract"
  } elseif {[dict get $lef_pins $port] ne [lindex [dict get $reference $port] 0]} {
    fail "abstract pin $port is [dict get $lef_pins $port], the port [lindex [dict get $reference $port] 0]"
  }
}
foreach pin [dict keys $lef_pins] {
  if {![dict exists $reference $pin]} {
    fail "abstract pin $pin is not a port of the database"
  }
}

# STAND-IN NETLIST
# Buses are written as vectors, since the timing view groups their bits as buses.
set buses [dict create]
foreach port [dict keys $reference] {
  set direction [lindex [dict get $reference $port] 0]
  if {[regexp {^(.*)\[([0-9]+)\]$} $port -> base bit]} {
    dict lappend buses $base $bit
    dict set bus_direction $base $direction
  } else {
    dict set buses $port {}
    dict set bus_direction $port $direction
  }
}
set declarations {}
set connections {}
foreach base [lsort [dict keys $buses]] {
  set bits [lsort -integer [dict get $buses $base]]
  set range [expr {[llength $bits] ? "\[[lindex $bits end]:[lindex $bits 0]\] " : ""}]
  lappend declarations "  [dict get $bus_direction $base] $range$base;"
  lappend connections "    .$base\($base\)"
}
set stub $work/readback_$corner.v
set channel [open $stub w]
puts $channel "// Written by the read-back of the top's views: one fve_top, every pin on a port."
puts $channel "module readback_soc ([join [lsort [dict keys $buses]] {, }]);"
puts $channel [join $declarations \n]
puts $channel "  fve_top u_top (\n[join $connections ,\n]\n  );"
puts $channel "endmodule"
close $channel

# The view alone: the stand-in netlist holds no kit cell.
read_liberty $::env(READBACK_LIB)
read_verilog $stub
link_design readback_soc

foreach port [dict keys $reference] {
  set pin [get_pins -quiet "u_top/$port"]
  if {$pin eq ""} {
    fail "port $port of the database is not a pin of the timing view"
    continue
  }
  set direction [get_property $pin direction]
  if {$direction ne [lindex [dict get $reference $port] 0]} {
    fail "timing view pin $port is $direction, the port [lindex [dict get $reference $port] 0]"
  }
}

# CONSTRAINTS
# The clocks as the constraints' functional mode gives them, and the ports' delays as on the
# database.
create_clock -name clk -period 714 [get_ports clk]
create_clock -name pclk -period 5000 [get_ports pclk]
set_clock_uncertainty -setup 21 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]
set_case_analysis 0 [get_ports {scan_en test_mode}]
set_load 10 [all_outputs]
set_propagated_clock [all_clocks]

set exception_ports $::env(READBACK_EXCEPTION_PORTS)
write_port_slacks $work/readback_$corner.tsv
set compared 0
set worst_difference 0.0
set worst_port ""
set channel [open $work/readback_$corner.tsv]
while {[gets $channel line] >= 0} {
  lassign [split $line \t] port direction setup hold
  if {![dict exists $reference $port]} continue
  if {$port in $exception_ports} continue
  lassign [dict get $reference $port] - want_setup want_hold
  foreach kind {setup hold} got [list $setup $hold] want [list $want_setup $want_hold] {
    if {$got eq "clock" && $want eq "clock"} continue
    if {$got eq "none" || $want eq "none"} {
      if {$got ne $want} {
        fail "$kind through $port: view $got, database $want"
      }
      continue
    }
    set difference [expr {abs($got - $want)}]
    incr compared
    if {$difference > $worst_difference} {
      set worst_difference $difference
      set worst_port "$kind through $port (view $got ps, database $want ps)"
    }
    if {$difference > $tolerance} {
      fail "$kind through $port: view $got ps, database $want ps"
    }
  }
}
close $channel
if {$compared == 0} {
  fail "no slack was compared"
}

puts [format "read-back %s: %d pins, %d slacks compared, largest difference %.2f ps%s; not compared (exceptions): %s" \
  $corner [dict size $reference] $compared $worst_difference \
  [expr {$worst_port eq "" ? "" : ", $worst_port"}] [join $exception_ports {, }]]
if {$failures} {
  error "$failures read-back failures at $corner"
}
puts "read-back $corner: PASS"
