source $::env(FLOW_DIR)/htree_taps.tcl
estimate_parasitics -placement
set spine_output [get_pins htree_tap_spine/Y]

# LATENCY OF THE TOP'S TREE
# Delay buffers go between the spine tap and the tree until the tree's mean insertion delay at SS
# is within half a stage of the engines' own.
set channel [open $::env(ENGINE_LATENCY_FILE)]
set target [string trim [read $channel]]
close $channel
set pad_buffer [[ord::get_db] findMaster $::env(HTREE_PAD_BUFFER)]
set step 20.0
set pads 0
lassign [box_centre [[$block findInst htree_tap_spine] getBBox]] pad_x pad_y
set latency [expr {[mean_clock_arrival clk slow] - [mid_arrival $spine_output slow]}]
puts [format "top tree %.1f ps at SS, engines %.1f ps" $latency $target]
while {$target - $latency > $step / 2 && $pads < 20} {
  set tap_net [$block findNet htree_tap_spine_clk]
  set pad [odb::dbInst_create $block $pad_buffer htree_pad_$pads]
  set padded [odb::dbNet_create $block htree_pad_${pads}_clk]
  $padded setSigType CLOCK
  foreach iterm [$tap_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    $iterm disconnect
    $iterm connect $padded
  }
  [$pad findITerm A] connect $tap_net
  [$pad findITerm Y] connect $padded
  $pad setLocation [expr {round(($pad_x + 2.0 * ($pads + 1)) * $dbu)}] [expr {round($pad_y * $dbu)}]
  $pad setPlacementStatus PLACED
  lappend htree_buffers $pad
  incr pads
  estimate_parasitics -placement
  set previous $latency
  set latency [expr {[mean_clock_arrival clk slow] - [mid_arrival $spine_output slow]}]
  set step [expr {max(5.0, $latency - $previous)}]
}
puts [format "%d delay buffer(s) after the spine tap, top tree %.1f ps at SS" $pads $latency]

# PAD SIZES
# Whole buffers leave up to half a stage. Each pad in turn takes the size that brings the tree
# nearest the engines' delay.
for {set index 0} {$index < $pads && abs($target - $latency) > 1.0} {incr index} {
  set inst [$block findInst htree_pad_$index]
  set kept [$inst getMaster]
  foreach cell $::env(HTREE_TUNING_BUFFERS) {
    $inst swapMaster [[ord::get_db] findMaster $cell]
    estimate_parasitics -placement
    set trial [expr {[mean_clock_arrival clk slow] - [mid_arrival $spine_output slow]}]
    if {abs($target - $trial) < abs($target - $latency) - 0.1} {
      set latency $trial
      set kept [$inst getMaster]
    }
  }
  $inst swapMaster $kept
}
estimate_parasitics -placement
set latency [expr {[mean_clock_arrival clk slow] - [mid_arrival $spine_output slow]}]
puts [format "pads sized, top tree %.1f ps at SS: %s" $latency [join [lmap inst [lrange $htree_buffers end-[expr {$pads - 1}] end] {
  format "%s %s" [$inst getName] [[$inst getMaster] getName]}] ", "]]

# TAP SIZING
size_taps -placement

# PLACEMENT FIXED
detailed_placement
foreach inst $htree_buffers {
  $inst setPlacementStatus FIRM
  set_dont_touch [get_cells [$inst getName]]
  set_dont_touch [get_nets [[[$inst findITerm Y] getNet] getName]]
}

# REPORT
set report [open $::env(REPORT_DIR)/htree.rpt w]
puts $report [format "root x %.3f um, %.3f um from the die centre; bar at y %.3f um" $root_x [expr {$root_x - $centre_x}] $bar_y]
puts $report [format "top tree %.1f ps at SS after %d delay buffer(s), engines %.1f ps" $latency $pads $target]
puts $report "\nbuffer                          cell                        x um       y um"
foreach inst $htree_buffers {
  lassign [box_centre [$inst getBBox]] x y
  puts $report [format "%-31s %-24s %10.3f %10.3f" [$inst getName] [[$inst getMaster] getName] $x $y]
}
puts $report "\ntap                      SS ps     FF ps"
set slow [tap_arrivals slow]
set fast [tap_arrivals fast]
foreach name [dict keys $slow] {
  puts $report [format "%-22s %8.1f  %8.1f" $name [dict get $slow $name] [dict get $fast $name]]
}
puts $report [format "spread                 %8.1f  %8.1f" [spread $slow] [spread $fast]]
close $report
puts [exec cat $::env(REPORT_DIR)/htree.rpt]
