source $::env(FLOW_DIR)/kit.tcl
set_thread_count $::env(NUM_THREADS)
set corner $::env(VIEW_CORNER)
set name $::env(DESIGN_NAME)
set out $::env(VIEW_DIR)

# ONE CORNER
# As for the engine's views, a session holds one corner alone: with several loaded, every view
# gets the slow clock-to-output. The engines are read through their view of the same corner.
foreach lib [concat [kit_libraries $corner] $::env(VIEW_MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(VIEW_DATABASE)

# CONSTRAINTS
# The top's SDC has no views mode of its own, so its input drivers and derates are dropped
# while it is read: a view would count the drivers into every arc, and the SoC applies its own
# derates to the view.
proc set_driving_cell {args} {}
proc set_timing_derate {args} {}
set sdc_mode views
set ::clock_tree_built 1
source $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_PARASITICS)

# MEAN INSERTION DELAY
set latency [open $out/${name}_$corner.latency w]
puts $latency [format %.1f [mean_clock_arrival clk]]
close $latency
puts "mean insertion delay at $corner [exec cat $out/${name}_$corner.latency] ps"

# TIMING VIEW
write_timing_model -library_name ${name}_$corner $out/${name}_$corner.lib

# PORT SLACKS
# The database's side of the views' read-back (views_readback.tcl). It sets the ports' delays
# anew, so it comes after the timing view.
source $::env(FLOW_DIR)/port_slacks.tcl
set die_area [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
write_port_slacks $::env(VIEW_READBACK_REFERENCE) [list [join [list die \
  [expr {[$die_area dx] / double($dbu)}] [expr {[$die_area dy] / double($dbu)}]] \t]]

# ABSTRACT
# The top's database has no supply ports: the bumps land on its M9 straps. So that the SoC
# sees where VDD and VSS are taken, each net gets a pin of its M9 straps before the abstract
# is written. The database itself is not saved.
proc supply_pins {block layer_name} {
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      error "no net $net_name in [$block getName]"
    }
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
    set bpin [odb::dbBPin_create $bterm]
    set straps 0
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} continue
        odb::dbBox_create $bpin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        incr straps
      }
    }
    if {!$straps} {
      error "$net_name has no strap on $layer_name"
    }
    $bpin setPlacementStatus FIRM
    puts "$net_name pin of $straps $layer_name straps"
  }
}

# KEEP-OUT
# The abstract gives every occupied layer as one rectangle over the whole outline, which would
# close the keep-out for the SoC's thermal and process monitor. On the layers that the keep-out
# obstructs in the top, and on the implant layers, that rectangle is replaced by the four
# around the keep-out.
proc keepout_box {block} {
  set boxes {}
  set layers {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lappend layers [[$box getTechLayer] getName]
  }
  set boxes [lsort -unique $boxes]
  if {[llength $boxes] != 1} {
    error "[llength $boxes] obstruction boxes in [$block getName], one keep-out expected"
  }
  set dbu [$block getDbUnitsPerMicron]
  return [list [lmap value [lindex $boxes 0] {expr {double($value) / $dbu}}] [lsort -unique $layers]]
}

proc open_keepout {file block} {
  lassign [keepout_box $block] box layers
  lassign $box x0 y0 x1 y1
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set width [expr {[$die xMax] / double($dbu)}]
  set height [expr {[$die yMax] / double($dbu)}]
  set open $layers
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "IMPLANT"} {
      lappend open [$layer getName]
    }
  }
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  set result {}
  set layer ""
  set opened {}
  foreach line $lines {
    if {[regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
      lappend result $line
      continue
    }
    if {$layer in $open && [regexp {^(\s*)RECT\s+0 0 (\S+) (\S+) ;$} $line -> indent x y]
        && $x == $width && $y == $height} {
      foreach {a b c d} [list 0 0 $width $y0  0 $y1 $width $height  0 $y0 $x0 $y1  $x1 $y0 $width $y1] {
        lappend result [format "%sRECT  %g %g %g %g ;" $indent $a $b $c $d]
      }
      lappend opened $layer
      continue
    }
    lappend result $line
  }
  foreach layer $layers {
    if {$layer ni $opened} {
      error "the abstract has no outline obstruction on $layer to open"
    }
  }
  set channel [open $file w]
  puts -nonewline $channel [join $result \n]
  close $channel
  puts [format "keep-out %.3f %.3f %.3f %.3f open on %s" $x0 $y0 $x1 $y1 [join [lsort -unique $opened]]]
}

if {$corner eq "SS"} {
  set block [ord::get_db_block]
  supply_pins $block $::env(VIEW_SUPPLY_LAYER)
  write_abstract_lef -bloat_occupied_layers $out/$name.lef
  open_keepout $out/$name.lef $block
}
