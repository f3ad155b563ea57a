source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/repair.tcl
read_db $::env(LEVEL_DIR)/5_3_detail_route.odb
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
set block [ord::get_db_block]
source $::env(FLOW_DIR)/htree_nets.tcl
set tree {}
if {[info exists ::env(ENGINE_PATTERN)]} {
  set tree [htree_nets]
}
set summary_file $::env(REPORT_DIR)/eco_summary.rpt
set summary [open $summary_file w]

proc cell_record {inst} {
  list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}

proc cell_records {} {
  set records {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set records [$inst getName] [cell_record $inst]
  }
  return $records
}

proc is_routed_net {net} {
  expr {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial]}
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  lsort $pins
}

proc net_records {} {
  set records {}
  foreach net [[ord::get_db_block] getNets] {
    if {[is_routed_net $net]} {
      dict set records [$net getName] [net_pins $net]
    }
  }
  return $records
}

# Nets that gained or lost a pin, or reach a cell that was added, resized or moved.
proc changed_nets {cells_before nets_before} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [cell_record $inst]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [is_routed_net $net]} {
        dict set changed [$net getName] $net
      }
    }
  }
  foreach net [[ord::get_db_block] getNets] {
    if {![is_routed_net $net]} continue
    set name [$net getName]
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
      dict set changed $name $net
    }
  }
  dict values $changed
}

# The H-tree's wires are never taken up: a violation on them stays in the router's report.
proc destroy_wires {nets} {
  set count 0
  foreach net $nets {
    if {$net in $::tree} {
      puts $::summary "  H-tree net [$net getName] kept as it was routed"
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

# Nets named in a message, by their own names or by one of their pins (INSTANCE/PIN).
proc nets_in_message {message} {
  set block [ord::get_db_block]
  set nets {}
  foreach word [regexp -all -inline {[^\s'",:()]+} $message] {
    set net [$block findNet $word]
    if {$net eq "NULL"} {
      set iterm [$block findITerm $word]
      if {$iterm ne "NULL"} {
        set net [$iterm getNet]
      }
    }
    if {$net ne "NULL" && [is_routed_net $net]} {
      dict set nets [$net getName] $net
    }
  }
  dict values $nets
}

# Ends with less setup slack than the target, scan_en held at 0 by the caller
proc late_ends {target} {
  with_output_to_variable text {
    report_checks -path_delay max -scene slow -slack_max $target -group_path_count 100000 -endpoint_path_count 1 -format end
  }
  set ends {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+) .*\((VIOLATED|MET)\)$} $line -> name]} {
      lappend ends $name
    }
  }
  return $ends
}

proc end_pin {end} {
  set pin [get_pins -quiet $end]
  if {$pin eq ""} {
    set pin [get_ports $end]
  }
  return $pin
}

# The buffers that drive an end alone, one after the other, nearest first: hold pads and, before
# a port, the port's own buffer.
proc chain_before {end} {
  set chain {}
  set net [get_nets -of_objects [end_pin $end]]
  while {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] + [llength [get_ports -quiet -of_objects $net]] == 1} {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} break
    set buffer [get_cells -of_objects $driver]
    if {![regexp {^(BUF|HB)} [get_property $buffer ref_name]]} break
    lappend chain $buffer
    set net [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == input"]]
  }
  return $chain
}

# The lesser of an end's setup slack over the target and its hold slack over the margin
proc window {pin target margin} {
  expr {min([get_property $pin slack_max] - $target, [get_property $pin slack_min] - $margin)}
}

# Centres each end under the setup target in its window: step by step, the buffer of its chain
# whose change to another cell of the list raises the lesser of its two slacks most takes that
# cell, for at most eight steps. A pad before a port can trade a little hold for much setup this
# way, which a search that holds hold at its margin does not find. Returns the count of changes.
proc centre_chains {target margin cells} {
  set changes 0
  unset_dont_use $cells
  set_case_analysis 0 [get_ports scan_en]
  foreach end [late_ends $target] {
    set pin [end_pin $end]
    set chain [chain_before $end]
    set best [window $pin $target $margin]
    for {set step 0} {$step < 8} {incr step} {
      set move {}
      foreach buffer $chain {
        set original [get_property $buffer ref_name]
        foreach cell $cells {
          if {$cell eq $original} continue
          replace_cell $buffer $cell
          set value [window $pin $target $margin]
          if {$value > $best + 0.1} {
            set best $value
            set move [list $buffer $cell]
          }
        }
        replace_cell $buffer $original
      }
      if {![llength $move]} break
      replace_cell {*}$move
      incr changes
    }
  }
  unset_case_analysis [get_ports scan_en]
  set_dont_use $::env(DONT_USE_CELLS)
  return $changes
}

# Extracts the routed database, without fillers, and times it at both corners.
proc read_extraction {spef} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# Legalizes the cells that a round added or changed, takes up the wires of the nets that
# changed and routes them again.
proc route_changes {cells_before nets_before} {
  set block [ord::get_db_block]

  # Cells that the round left where they were are locked, so that only new and resized cells move.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
        && [dict get $cells_before $name] eq [cell_record $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set changed [concat [changed_nets $cells_before $nets_before] $::violation_nets]
  set ::violation_nets {}
  set destroyed [destroy_wires $changed]
  puts $::summary "  [llength $changed] nets changed, $destroyed of them with wires taken up"
  global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/congestion_eco.rpt

  # The router can stop on a pin that it finds no way into (DRT-1231), also on a net that the
  # round did not touch; that net's wire is then taken up as well and the route started again.
  set options [list -output_drc $::env(REPORT_DIR)/route_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1]
  hold_nets $::tree
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route {*}$options} message]} break
    set stuck [nets_in_message $message]
    if {$attempt == 3 || ![string match *DRT-1231* $message] || ![llength $stuck]} {
      error "detailed route of the ECO failed: $message"
    }
    puts $::summary "  route $attempt stopped on a pin without access, wires taken up again: [lmap net $stuck {$net getName}]"
    destroy_wires $stuck
  }
  release_nets $::tree
}

# Loads that share an input port's net with the port's buffer are moved behind that buffer, so
# that no gate hangs on a port itself. Setup repair at placement can split a port buffer's load
# and leave a gate on the port (pose_ready in release-3, which the sign-off command's electrical
# check fails). The ports' nets are not kept from placement on, because the changed placement
# then moved the H-tree root's route off M6 and M7. The move comes before the ECO's repair, which
# then has the buffer's added delay to mend. Returns the count of pins moved.
proc loads_behind_port_buffers {} {
  set moved 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
    set iterms [$net getITerms]
    if {[llength $iterms] < 2} continue
    set buffers {}
    foreach iterm $iterms {
      if {[regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
        lappend buffers $iterm
      }
    }
    if {[llength $buffers] != 1} {
      puts $::summary "  port [$bterm getName]: [llength $iterms] loads, [llength $buffers] buffers, left as it is"
      continue
    }
    set buffer [lindex $buffers 0]
    set buffered [[[$buffer getInst] findITerm Y] getNet]
    foreach iterm $iterms {
      if {$iterm eq $buffer} continue
      puts $::summary "  port [$bterm getName]: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] moved behind [[$buffer getInst] getName]"
      $iterm disconnect
      $iterm connect $buffered
      incr moved
    }
    # Repair below may size the buffer, but not split its load again.
    set_dont_touch [get_nets [$net getName]]
  }
  return $moved
}

# NETS LEFT WITH VIOLATIONS
# The detailed route's report names the nets of any violation that it left. Their wires are
# taken up in the first round and routed again with the changes.
set violation_nets {}
foreach {- name} [regexp -all -inline {net:(\S+)} [exec cat $::env(REPORT_DIR)/route_drc.rpt]] {
  set net [$block findNet $name]
  if {$net ne "NULL" && $net ni $violation_nets} {
    lappend violation_nets $net
  }
}
puts $summary "\nrouter violations before the ECO on [llength $violation_nets] net(s): [lmap net $violation_nets {$net getName}]"

# PARASITICS OF THE ROUTED DATABASE
read_extraction $level/5_3_detail_route.spef
timing_summary "before the ECO: detailed route, extracted"
puts $summary "  cell area [cell_area] um2"

# REPAIR
puts $summary "\nrepair"
set cells_before [cell_records]
set nets_before [net_records]
global_route -start_incremental
puts $summary "  [loads_behind_port_buffers] loads moved behind port buffers"
repair_design
repair_setup_and_hold $::env(ECO_SETUP_MARGIN) 0

# CHAINS BEFORE LATE ENDS
# The pads of earlier stages were sized on foreseen wires and clocks, and setup repair leaves
# them and the ports' buffers alone. On extracted wires some ends that miss setup have far more
# hold slack than the margin, and port paths have little room at either corner, so their chains
# are centred here, cell by cell, on the timer's own figures.
puts $summary "  [centre_chains $::env(ECO_SETUP_MARGIN) $::env(HOLD_MARGIN) $::env(CHAIN_CELLS)] changes to buffers before late ends"
route_changes $cells_before $nets_before

# SECOND ROUND
# The first round judged its new cells on foreseen wires, and hold repair may turn a port's buffer
# into a delay cell. Where an end is still under the setup target on the new extraction, its chain
# is centred once more, now on extracted wires, and routed again.
read_extraction $level/5_4_eco.spef
set_case_analysis 0 [get_ports scan_en]
set late [expr {[worst_slack -max -scene slow] < $::env(ECO_SETUP_MARGIN)}]
unset_case_analysis [get_ports scan_en]
if {$late} {
  puts $summary "\nsecond round"
  set cells_before [cell_records]
  set nets_before [net_records]
  global_route -start_incremental
  puts $summary "  [centre_chains $::env(ECO_SETUP_MARGIN) $::env(HOLD_MARGIN) $::env(CHAIN_CELLS)] changes to buffers before late ends"
  route_changes $cells_before $nets_before
}
write_db $level/5_4_eco.odb

set finish_title "after the ECO: detailed route, extracted"
source $::env(FLOW_DIR)/finish.tcl
