# Rising arrival {early late} at a pin in one corner, in ps.
proc rise_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clk arrival at [get_full_name $pin] in $corner"
  }
  return [list $early $late]
}

proc mid_arrival {pin corner} {
  lassign [rise_arrival $pin $corner] early late
  return [expr {($early + $late) / 2.0}]
}

proc tap_arrivals {corner} {
  set arrivals {}
  foreach pin [lsort [lmap pin [get_pins htree_tap_*/Y] {get_full_name $pin}]] {
    dict set arrivals [lindex [split $pin /] 0] [mid_arrival [get_pins $pin] $corner]
  }
  return $arrivals
}

proc spread {arrivals} {
  set values [dict values $arrivals]
  return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

# The spread of the taps, the worse corner counting; estimate is -placement or -global_routing,
# or empty for the parasitics already read.
proc tap_spread {estimate} {
  if {$estimate ne ""} {
    estimate_parasitics $estimate
  }
  return [expr {max([spread [tap_arrivals slow]], [spread [tap_arrivals fast]])}]
}

# The junctions and the spine tap are sized so that the five taps arrive together at both
# corners, on the parasitics that estimate names (-placement or -global_routing): one buffer at
# a time goes through the list, twice round, and keeps the size that narrows the spread most.
proc size_taps {estimate} {
  set block [ord::get_db_block]
  set tunable {htree_west_junction htree_east_junction htree_spine_junction htree_tap_spine}
  foreach name $tunable {
    unset_dont_touch [get_cells $name]
  }
  set best [tap_spread $estimate]
  puts [format "taps within %.1f ps before sizing" $best]
  for {set round 0} {$round < 2} {incr round} {
    foreach name $tunable {
      set inst [$block findInst $name]
      set kept [$inst getMaster]
      foreach cell $::env(HTREE_TUNING_BUFFERS) {
        $inst swapMaster [[ord::get_db] findMaster $cell]
        set spread [tap_spread $estimate]
        if {$spread < $best - 0.1} {
          set best $spread
          set kept [$inst getMaster]
        }
      }
      $inst swapMaster $kept
    }
  }

  # The sized buffers are legalized and fixed again.
  foreach name $tunable {
    [$block findInst $name] setPlacementStatus PLACED
  }
  detailed_placement
  foreach name $tunable {
    [$block findInst $name] setPlacementStatus FIRM
    set_dont_touch [get_cells $name]
  }
  set best [tap_spread $estimate]
  puts [format "taps within %.1f ps: %s" $best [join [lmap name $tunable {
    format "%s %s" $name [[[$block findInst $name] getMaster] getName]}] ", "]]
  return $best
}

# After routing, the threshold flavours of the branch buffers trim the last picoseconds on
# extracted parasitics. The flavours share one footprint and one set of pins, so a swap leaves
# every wire as it was routed.
proc trim_taps {} {
  set block [ord::get_db_block]
  set trimmed [lsort [lmap inst [get_cells {htree_tap_* htree_west_* htree_east_* htree_spine_*}] {get_full_name $inst}]]
  foreach name $trimmed {
    unset_dont_touch [get_cells $name]
  }
  set best [tap_spread ""]
  puts [format "taps within %.1f ps before trimming" $best]
  for {set round 0} {$round < 2} {incr round} {
    foreach name $trimmed {
      set inst [$block findInst $name]
      set kept [$inst getMaster]
      regsub {_ASAP7_75t_\w+$} [$kept getName] {} base
      foreach flavour {R L SL} {
        $inst swapMaster [[ord::get_db] findMaster ${base}_ASAP7_75t_$flavour]
        set spread [tap_spread ""]
        if {$spread < $best - 0.1} {
          set best $spread
          set kept [$inst getMaster]
        }
      }
      $inst swapMaster $kept
    }
  }
  foreach name $trimmed {
    set_dont_touch [get_cells $name]
  }
  set best [tap_spread ""]
  puts [format "taps within %.1f ps: %s" $best [join [lmap name $trimmed {
    format "%s %s" $name [[[$block findInst $name] getMaster] getName]}] ", "]]
  return $best
}

# The top tree's mean insertion delay at SS below the spine tap, in ps.
proc top_tree_latency {} {
  return [expr {[mean_clock_arrival clk slow] - [mid_arrival [get_pins htree_tap_spine/Y] slow]}]
}

# After routing, the flavours of the delay buffers below the spine tap bring the top tree's mean
# insertion delay back to the engines' own on extracted parasitics: the routed tree came out
# 6 ps faster than its estimate at the tree stage. Returns the delay reached.
proc trim_level {target} {
  set block [ord::get_db_block]
  set pads [lsort [lmap inst [get_cells -quiet htree_pad_*] {get_full_name $inst}]]
  set latency [top_tree_latency]
  puts [format "top tree %.1f ps at SS before trimming, engines %.1f ps" $latency $target]
  foreach name $pads {
    unset_dont_touch [get_cells $name]
    set inst [$block findInst $name]
    set kept [$inst getMaster]
    regsub {_ASAP7_75t_\w+$} [$kept getName] {} base
    foreach flavour {R L SL} {
      $inst swapMaster [[ord::get_db] findMaster ${base}_ASAP7_75t_$flavour]
      set trial [top_tree_latency]
      if {abs($target - $trial) < abs($target - $latency) - 0.1} {
        set latency $trial
        set kept [$inst getMaster]
      }
    }
    $inst swapMaster $kept
    set_dont_touch [get_cells $name]
  }
  set latency [top_tree_latency]
  puts [format "top tree %.1f ps at SS after trimming: %s" $latency [join [lmap name $pads {
    format "%s %s" $name [[[$block findInst $name] getMaster] getName]}] ", "]]
  return $latency
}
