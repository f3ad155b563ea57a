# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own, clocked well apart from the
# registers. Their clock pins are taken off before the tree is built and put back on the nearest
# leaf of the register tree below the net that clocked them.

proc is_sram {inst} {
  return [string match fakeram_* [[$inst getMaster] getName]]
}

proc sram_clock_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "clk"} {
      return $iterm
    }
  }
  error "SRAM [$inst getName] has no clock pin"
}

proc detach_sram_clocks {} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_sram $inst]} continue
    set pin [sram_clock_pin $inst]
    set net [$pin getNet]
    if {$net eq "NULL" || $net eq ""} continue
    dict set detached [$inst getName] [$net getName]
    $pin disconnect
  }
  puts "[dict size $detached] SRAM clock pins taken off their nets"
  return $detached
}

proc is_register_clock {iterm} {
  return [expr {[regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"}]
}

proc is_tree_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Nets below a clock net, through buffers only, that reach register clock pins.
proc leaf_nets {net} {
  set leaves {}
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue current]
    if {$current eq "NULL" || [dict exists $seen [$current getName]]} continue
    dict set seen [$current getName] 1
    set leaf 0
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[is_register_clock $iterm]} {
        set leaf 1
      } elseif {[is_tree_buffer $inst]} {
        lappend queue [output_net $inst]
      }
    }
    if {$leaf} {
      lappend leaves $current
    }
  }
  return $leaves
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Each SRAM gets a leaf buffer of its own, a sibling of the register leaf nearest to its clock
# pin: a leaf net would take the pin's 25 fF and a long wire, and its registers would lag.
proc attach_sram_clocks {detached buffer_cell} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_cell]
  set gap [expr {4 * [$block getDefUnits]}]
  set report {}
  dict for {name net_name} $detached {
    set inst [$block findInst $name]
    set pin [sram_clock_pin $inst]
    set net [$block findNet $net_name]
    lassign [centre [$pin getBBox]] x y
    set parent $net
    set best ""
    foreach leaf [leaf_nets $net] {
      set driver [net_driver $leaf]
      if {$driver eq "NULL" || [input_net $driver] eq "NULL"} continue
      lassign [centre [$driver getBBox]] dx dy
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
      if {$best eq "" || $distance < $best} {
        set best $distance
        set parent [input_net $driver]
      }
    }

    set stem [regsub -all {[^A-Za-z0-9_]} $name _]
    set buffer [odb::dbInst_create $block $master ${stem}_clkbuf]
    set leaf [odb::dbNet_create $block ${stem}_clk]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $leaf
    $pin connect $leaf

    # Beside the pin edge, clear of the rows cut around the macro; legalized later.
    set box [$inst getBBox]
    if {abs($x - [$box xMin]) < abs($x - [$box xMax])} {
      set bx [expr {[$box xMin] - $gap - [$master getWidth]}]
    } else {
      set bx [expr {[$box xMax] + $gap}]
    }
    $buffer setLocation $bx $y
    $buffer setPlacementStatus PLACED
    lappend report "$name [$parent getName]"
  }
  puts "[dict size $detached] SRAM clock pins on leaf buffers of the register tree"
  return $report
}
