source $::env(FLOW_DIR)/kit.tcl
set_thread_count $::env(NUM_THREADS)
set corner $::env(VIEW_CORNER)
set name $::env(DESIGN_NAME)

# ONE CORNER
# A view is written in a session with its corner alone: with several loaded, every view
# gets the slow clock-to-output.
foreach lib [concat [kit_libraries $corner] $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(LEVEL_DIR)/final.odb

# The views mode leaves out the input drivers, which would be counted into every arc, and the
# derates, which the top applies again.
set sdc_mode views
set ::clock_tree_built 1
source $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(LEVEL_DIR)/final.spef

# TIMING VIEW
write_timing_model -library_name ${name}_$corner $::env(LEVEL_DIR)/${name}_$corner.lib

# The mean insertion delay at the registers, for the top's tree. It is taken with clk driven by
# the top's tap buffer, whose slew the engine sees there; an ideal edge read 3.3 ps less at SS.
# The driver is set only now, since the view would count it into every arc.
set_driving_cell -lib_cell $::env(LATENCY_DRIVER) -pin Y [get_ports clk]
set latency [open $::env(LEVEL_DIR)/${name}_$corner.latency w]
puts $latency [format %.1f [mean_clock_arrival clk]]
close $latency
puts "mean insertion delay at $corner [exec cat $::env(LEVEL_DIR)/${name}_$corner.latency] ps"

# ABSTRACT
# Each supply strap is written as segments of one M7 pitch of the top grid (21.6 um), so
# that the top's drop analysis, which takes a block's current at the centre of each of its
# supply shapes, spreads the engine's current along its straps as its cells draw it, instead
# of placing all of it at the straps' midpoints. The metal is the same. The cuts lie at
# 12.27 um + k x 21.6 um from the block's west edge, which is between the top's VDD and VSS
# M7 straps in both of the engines' orientations, so that no strap crosses a cut.
proc segment_supply_pins {block first pitch} {
  set dbu [$block getDbUnitsPerMicron]
  foreach net_name {VDD VSS} {
    foreach bterm [[$block findNet $net_name] getBTerms] {
      foreach bpin [$bterm getBPins] {
        set boxes {}
        foreach box [$bpin getBoxes] {
          lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        set status [$bpin getPlacementStatus]
        odb::dbBPin_destroy $bpin
        set segmented [odb::dbBPin_create $bterm]
        foreach box $boxes {
          lassign $box layer x1 y1 x2 y2
          set cuts {}
          if {$x2 - $x1 > $y2 - $y1} {
            for {set cut [expr {round($first * $dbu)}]} {$cut < $x2} {incr cut [expr {round($pitch * $dbu)}]} {
              if {$cut > $x1} { lappend cuts $cut }
            }
          }
          set start $x1
          foreach cut [concat $cuts $x2] {
            odb::dbBox_create $segmented $layer $start $y1 $cut $y2
            set start $cut
          }
        }
        $segmented setPlacementStatus $status
      }
    }
  }
}

if {$corner eq "SS"} {
  segment_supply_pins [ord::get_db_block] 12.27 21.6
  write_abstract_lef -bloat_occupied_layers $::env(LEVEL_DIR)/$name.lef
}
