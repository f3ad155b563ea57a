# TIMING REPAIR
# Setup is repaired on functional paths, with scan_en held at 0 as at placement, and hold with
# scan_en free, so that shift paths are repaired too. A level without hold cells of its own
# repairs setup, then hold, with the tool's own choice of cells.
#
# A level that names HOLD_CELLS repairs hold before setup as well as after it, because setup
# repair pads the hold misses that it meets itself, with any buffer and on the net next to the
# end, which longer paths share. During setup repair the pads stay as hold repair left them:
# setup repair would otherwise resize them into RVT buffers or take them out, and pad again.
proc repair_setup_and_hold {setup_margin scan_enable_margin} {
  if {![info exists ::env(HOLD_CELLS)]} {
    set_case_analysis 0 [get_ports scan_en]
    repair_timing -setup -setup_margin $setup_margin
    unset_case_analysis [get_ports scan_en]
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
    return
  }
  repair_hold $scan_enable_margin
  set pads [get_cells -quiet hold*]
  set_dont_touch $pads
  set_case_analysis 0 [get_ports scan_en]
  repair_timing -setup -setup_margin $setup_margin
  unset_case_analysis [get_ports scan_en]
  unset_dont_touch $pads
  repair_hold $scan_enable_margin
}

# Functional and scan paths are padded with the HOLD_CELLS alone, scan_en held at 0. A pad on a
# port path has to meet hold at FF and still fit setup at SS. The delay cells give more hold for
# their area than the RVT buffers that repair picks by itself, and lose a little less of it at SS
# (2.2 to 2.3 times their FF delay in the engine, against 2.4 to 2.5). Outside this round they stay
# barred, or setup repair would use them as buffers.
#
# The ends that scan_en alone reaches (its SE pins) are repaired next, with scan_en free and any
# buffer, to the given margin, and only where some end still misses: even at a margin of 0, repair
# pads the ends that meet hold narrowly, among them the functional ends that the first round kept
# under its margin for the sake of their setup.
proc repair_hold {scan_enable_margin} {
  set_dont_use [get_lib_cells */BUF*]
  unset_dont_use $::env(HOLD_CELLS)
  set_case_analysis 0 [get_ports scan_en]
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
  unset_case_analysis [get_ports scan_en]
  unset_dont_use [get_lib_cells */BUF*]
  set_dont_use $::env(DONT_USE_CELLS)
  if {[worst_slack -min] < 0} {
    repair_timing -hold -hold_margin $scan_enable_margin
  }
}

# SUMMARY
# Setup is reported on functional paths (scan_en held at 0), hold with scan_en free.
proc timing_summary {title} {
  puts $::summary "\n$title"
  foreach corner {slow fast} {
    set_case_analysis 0 [get_ports scan_en]
    set setup [worst_slack -max -scene $corner]
    set total [total_negative_slack -max -scene $corner]
    unset_case_analysis [get_ports scan_en]
    puts $::summary [format "  %-5s setup WNS %9.2f  TNS %12.2f  hold WNS %9.2f" $corner \
      $setup $total [worst_slack -min -scene $corner]]
  }
  flush $::summary
}

# Standard cells without fillers, in um2
proc cell_area {} {
  set area 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ne "CORE_SPACER"} {
      set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
  }
  set unit [[ord::get_db_block] getDefUnits]
  format %.1f [expr {$area / double($unit * $unit)}]
}
