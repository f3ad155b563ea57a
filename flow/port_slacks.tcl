# PORT SLACKS
# For the read-back of the top's views: the worst setup and hold slack through each signal
# port, with every data port's delay set to zero against the ideal edge of its own clock. The
# same delays are set on the routed database, after its constraints, and on a stand-in netlist
# that holds the view, so that the two tables compare the view's arcs with the layout that they
# were written from. Exceptions of the constraints (false paths, maximum delays) stay on the
# routed database only: the ports that they hold are listed in READBACK_EXCEPTION_PORTS and
# are not compared.

# pclk times the APB ports and the last scan chain; clk the rest.
proc readback_port_clock {name} {
  if {[string match apb_* $name] || $name in {presetn {scan_in[19]} {scan_out[19]}}} {
    return pclk
  }
  return clk
}

# A delay set without -add_delay takes the place of the constraints' delay of the port.
proc readback_port_delays {} {
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in {clk pclk}} continue
    set clock [readback_port_clock $name]
    if {[get_property $port direction] eq "input"} {
      set_input_delay 0 -clock $clock $port
    } else {
      set_output_delay 0 -clock $clock $port
    }
  }
}

# The worst slack of the paths that start (inputs) or end (outputs) at a port, or "none".
proc readback_worst_slack {port delay} {
  if {[get_property $port direction] eq "input"} {
    set ends [find_timing_paths -from $port -path_delay $delay -group_path_count 4]
  } else {
    set ends [find_timing_paths -to $port -path_delay $delay -group_path_count 4]
  }
  set worst none
  foreach end $ends {
    set slack [get_property $end slack]
    if {$worst eq "none" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# One line a port: name, direction, worst setup slack, worst hold slack (ps, or none), after
# the given header lines.
proc write_port_slacks {file {header {}}} {
  readback_port_delays
  set channel [open $file w]
  foreach line $header {
    puts $channel $line
  }
  foreach port [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} [get_ports *]] {
    set name [get_full_name $port]
    if {$name in {clk pclk}} {
      puts $channel [join [list $name [get_property $port direction] clock clock] \t]
      continue
    }
    set setup [readback_worst_slack $port max]
    set hold [readback_worst_slack $port min]
    puts $channel [join [list $name [get_property $port direction] $setup $hold] \t]
  }
  close $channel
}
