set top [lindex $argv 0]
set file_list [lindex $argv 1]
set out_dir [lindex $argv 2]
set threads [lindex $argv 3]
set boxes [lrange $argv 4 end]
set_thread_count $threads

# LIBRARIES
set kit /opt/orfs/flow/platforms/asap7/lib/NLDM
if {[info exists env(PLATFORM_DIR)]} {
  set kit $env(PLATFORM_DIR)/lib/NLDM
}
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $kit/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]] 0]
  }
  read_liberty $kit/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $kit/fakeram_256x128.lib
read_liberty $kit/fakeram_256x64.lib
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL*}

# RULES
# The netlist only carries the mutant into the proof, so there is no timing
# and registers stay one to one with the RTL.
set_reset_inputs {rst_n}
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# DESIGN
set files {}
set channel [open $file_list]
foreach line [split [read $channel] \n] {
  if {[string trim $line] ne ""} {
    lappend files [string trim $line]
  }
}
close $channel
set box_options {}
foreach box $boxes {
  lappend box_options -blackbox $box
}
read_rtl -top $top {*}$box_options $files

synthesize -stages $out_dir/stages
write_netlist -flat $out_dir/synth.v
