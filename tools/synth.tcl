set level [lindex $argv 0]
set build_dir build/$level
if {[info exists env(BUILD_DIR)]} {
  set build_dir $env(BUILD_DIR)/$level
}
file mkdir $build_dir

set platform /opt/orfs/flow/platforms/asap7
if {[info exists env(PLATFORM_DIR)]} {
  set platform $env(PLATFORM_DIR)
}
set threads 8
if {[info exists env(NUM_THREADS)]} {
  set threads $env(NUM_THREADS)
}
set_thread_count $threads

# LIBRARIES
# RVT comes first, so it sets the units and gives the flops. SLVT is offered at
# its leakage price; cells_by_unit.txt reports its share against the 25% limit.
set kit $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $kit/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]] 0]
  }
  read_liberty $kit/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $kit/fakeram_256x128.lib
read_liberty $kit/fakeram_256x64.lib

# The engine's timing view from its layout, once there is one
if {$level eq "fve_top" && [info exists env(ENGINE_LIB)] && [file exists $env(ENGINE_LIB)]} {
  read_liberty $env(ENGINE_LIB)
}

# Flops must have a scan twin (SDFH*, which gives QN), so DFFHQx4, the falling-edge
# and set/reset flops and the latches are barred. Layout swaps in the scan flops.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL*}

# RULES
if {$level eq "fve_top"} {
  set_reset_inputs {rst_n presetn}
} else {
  set_reset_inputs {rst_n}
}

# Registers keep their names, polarity and number, so that the netlist can be
# compared with the RTL register by register.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Units stay as modules for the cell count, with logic optimised across them
set_keep_hierarchy -all -across

# DESIGN
set file_list rtl/$level.f
if {[llength $argv] > 1} {
  set file_list [lindex $argv 1]
}

# A list may name further lists with -f
proc list_files {path} {
  set files {}
  set channel [open $path]
  foreach line [split [read $channel] \n] {
    set line [string trim $line]
    if {$line eq "" || [string match #* $line] || [string match //* $line]} {
      continue
    }
    if {[string match "-f *" $line]} {
      lappend files {*}[list_files [string trim [string range $line 3 end]]]
    } else {
      lappend files $line
    }
  }
  close $channel
  return $files
}
set files [list_files $file_list]

if {$level eq "fve_top"} {
  read_rtl -top fve_top -blackbox fve_engine $files
} else {
  read_rtl -top $level $files
}

read_sdc -read_dir /opt/signoff constraints/$level.sdc

# LAYOUT ESTIMATE
# Top only. Above 30,000 gates gatesyn leaves every buffer tree to placement, and
# its reports then time nets of up to 85 pins on one small gate, which missed the
# clock by 396 ps on a path that placement met. Layout keeps synthesis buffers, so
# the trees are built here, to the kit's own 320 ps transition limit.
if {$level eq "fve_top"} {
  set_layout_estimate -figures {hand_over 0}
  set_max_transition 320 [current_design]
}

# SYNTHESIS
synthesize -stages $build_dir/synth_stages

report_results > $build_dir/synth_results.txt
report_cell_usage > $build_dir/synth_cells.txt
report_checks -path_count 20 > $build_dir/synth_paths.txt
report_estimate > $build_dir/synth_estimate.txt
write_register_record -flat $build_dir/synth_registers.tsv
write_netlist -flat -paths $build_dir/synth.v
