source $::env(FLOW_DIR)/kit.tcl
set_thread_count $::env(NUM_THREADS)

# SLOW AND FAST
# Repair sees setup and hold at both corners. A macro without a fast view reads its only one there too.
define_corners slow fast
foreach lib [concat [kit_libraries SS] $::env(MACRO_LIBS)] {
  read_liberty -corner slow $lib
}
foreach lib [concat [kit_libraries FF] $::env(FAST_MACRO_LIBS)] {
  read_liberty -corner fast $lib
}
