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

# The mean insertion delay at the registers, for the top's tree.
set latency [open $::env(LEVEL_DIR)/${name}_$corner.latency w]
puts $latency [format %.1f [mean_clock_arrival clk]]
close $latency
puts "mean insertion delay at $corner [exec cat $::env(LEVEL_DIR)/${name}_$corner.latency] ps"

# ABSTRACT
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(LEVEL_DIR)/$name.lef
}
