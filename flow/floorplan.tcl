source $::env(FLOW_DIR)/lef.tcl
source $::env(FLOW_DIR)/libraries.tcl

read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Sides are 2.16*m + 1.08 um: a whole number of rows (0.27 um), and mirrored copies keep
# their pins on the M4 and M5 tracks (0.048 um pitch, 0.012 um offset) of the level above.
proc snap_side {microns} {
  set m [expr {int(ceil(($microns - 1.08) / 2.16 - 1e-9))}]
  return [expr {2.16 * $m + 1.08}]
}

# DIE SIZE
if {[info exists ::env(ENGINE_PATTERN)]} {
  set engine_master ""
  foreach inst [$block getInsts] {
    if {[regexp -- $::env(ENGINE_PATTERN) [$inst getName]]} {
      set engine_master [$inst getMaster]
    }
  }
  if {$engine_master eq ""} {
    error "no instance matches ENGINE_PATTERN $::env(ENGINE_PATTERN)"
  }
  set spine [snap_side $::env(SPINE_WIDTH)]
  set width [expr {2.0 * [$engine_master getWidth] / $dbu + $spine}]
  set height [expr {2.0 * [$engine_master getHeight] / $dbu + $spine}]
  puts "engine [$engine_master getName] [expr {[$engine_master getWidth] / double($dbu)}] um, spine $spine um"
} else {
  # Flops are counted at the size of the scan twins that replace them after this step.
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQN?x(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
      set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  # The core is the die less one row (0.27 um) on every side.
  set core [expr {$area / ($::env(CORE_UTILIZATION) / 100.0)}]
  set width [snap_side [expr {sqrt($core) + 0.54}]]
  set height $width
  puts [format "cells and macros %.0f um2, side for %s%% is %.2f um" $area $::env(CORE_UTILIZATION) $width]
}

# The core keeps one row (0.27 um, five sites) from every die edge, so no rail reaches the edge.
initialize_floorplan -site asap7sc7p5t -die_area "0 0 $width $height" \
  -core_area "0.27 0.27 [expr {$width - 0.27}] [expr {$height - 0.27}]"
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

puts [format "die %.2f x %.2f um" $width $height]
write_def $::env(LEVEL_DIR)/1_1_init.def
