# Nets of the H-tree from the clk port to the taps' inputs, found through the tree's buffers.
proc htree_nets {} {
  set nets {}
  set queue [list [[[ord::get_db_block] findBTerm clk] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    lappend nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || ![string match htree_* [$inst getName]] || [string match htree_tap_* [$inst getName]]} continue
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
          lappend queue [$pin getNet]
        }
      }
    }
  }
  return $nets
}

# The router neither routes a special net nor moves its wires, and routes the other nets around
# them. Nets are held that way for one detailed route at a time, since extraction and timing
# skip special nets.
proc hold_nets {nets} {
  foreach net $nets {
    $net setSpecial
  }
}

proc release_nets {nets} {
  foreach net $nets {
    $net clearSpecial
  }
}
