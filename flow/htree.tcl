set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc box_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# A buffer of the tree at (x, y) in microns, driven by net input. Its output net is named after
# it with _clk added, since a netlist can't give a net and an instance one name.
proc htree_buffer {name master x y input} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $::block ${name}_clk]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  lappend ::htree_buffers $inst
  return $output
}

# Point at a distance along a path of (x y) corners, in microns.
proc point_along {path distance} {
  foreach {x0 y0} [lrange $path 0 end-2] {x1 y1} [lrange $path 2 end] {
    if {$x1 eq ""} break
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$distance <= $length} {
      set share [expr {$length > 0 ? $distance / $length : 0}]
      return [list [expr {$x0 + ($x1 - $x0) * $share}] [expr {$y0 + ($y1 - $y0) * $share}]]
    }
    set distance [expr {$distance - $length}]
  }
  return [lrange $path end-1 end]
}

proc path_length {path} {
  set length 0.0
  foreach {x0 y0} [lrange $path 0 end-2] {x1 y1} [lrange $path 2 end] {
    if {$x1 eq ""} break
    set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  return $length
}

set htree_buffers {}
set spacing $::env(HTREE_SPACING)

# FLOORPLAN BY QUERY
lassign [box_centre [$block getDieArea]] centre_x centre_y
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
foreach bpin [$clock_port getBPins] {
  lassign [box_centre [$bpin getBBox]] clock_x clock_y
}

set engines {}
foreach inst [$block getInsts] {
  if {[regexp -- $::env(ENGINE_PATTERN) [$inst getName] -> index]} {
    dict set engines $index $inst
  }
}
if {[dict size $engines] != 4} {
  error "[dict size $engines] engines match ENGINE_PATTERN, 4 expected"
}

# The bar runs midway between the south engines' top edges and the north engines' bottom edges.
set south_top {}
set north_bottom {}
dict for {index inst} $engines {
  set box [$inst getBBox]
  lassign [box_centre [[$inst findITerm clk] getBBox]] x y
  dict set engine_pins $index [list $x $y]
  if {[microns [$box yMin]] < $centre_y} {
    lappend south_top [microns [$box yMax]]
  } else {
    lappend north_bottom [microns [$box yMin]]
  }
}
set bar_y [expr {([tcl::mathfunc::max {*}$south_top] + [tcl::mathfunc::min {*}$north_bottom]) / 2.0}]
set west_x {}
set east_x {}
dict for {index pin} $engine_pins {
  if {[lindex $pin 0] < $centre_x} {
    lappend west_x [lindex $pin 0]
  } else {
    lappend east_x [lindex $pin 0]
  }
}
set west_x [expr {[tcl::mathop::+ {*}$west_x] / [llength $west_x]}]
set east_x [expr {[tcl::mathop::+ {*}$east_x] / [llength $east_x]}]
set tap_reach [expr {abs([lindex [dict get $engine_pins 0] 1] - $bar_y)}]
puts [format "bar at y %.3f, engine clk pins at x %.3f and %.3f, %.3f um from the bar" $bar_y $west_x $east_x $tap_reach]

# OBSTACLES ON THE BAR
# A shape stops the bar only where it blocks the tree's layers: the keep-out's obstruction, and a
# spine macro whose abstract obstructs M6 or M7. The vote banks obstruct M1 to M4 only, so the bar
# passes over them. The obstacles of each half are passed in one detour, below or above, whichever
# is shorter, and it lengthens that half.
set clearance $::env(HTREE_CLEARANCE)
set tree_layers $::env(HTREE_LAYERS)
set obstacles {west {} east {}}
set boxes {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] in $tree_layers} {
    lappend boxes $box
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [regexp -- $::env(ENGINE_PATTERN) [$inst getName]]} continue
  set blocked [lmap box [$master getObstructions] {[$box getTechLayer] getName}]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend blocked {*}[lmap box [$mpin getGeometry] {[$box getTechLayer] getName}]
    }
  }
  if {[llength [lmap layer $tree_layers {expr {$layer in $blocked ? $layer : [continue]}}]]} {
    lappend boxes [$inst getBBox]
  }
}
foreach box $boxes {
  set x0 [microns [$box xMin]]
  set y0 [microns [$box yMin]]
  set x1 [microns [$box xMax]]
  set y1 [microns [$box yMax]]
  if {$y0 > $bar_y || $y1 < $bar_y || $x1 < $west_x || $x0 > $east_x} continue
  dict lappend obstacles [expr {($x0 + $x1) / 2 < $centre_x ? "west" : "east"}] [list $x0 $y0 $x1 $y1]
}
set detours {west {} east {}}
dict for {side boxes} $obstacles {
  if {![llength $boxes]} continue
  set x0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
  set y0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
  set x1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
  set y1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
  set below [expr {$y0 - $clearance}]
  set above [expr {$y1 + $clearance}]
  set side_y [expr {$bar_y - $below < $above - $bar_y ? $below : $above}]
  dict set detours $side [list [list $x0 $x1 $side_y]]
  puts [format "%d obstacle(s) on the %s bar, %.2f to %.2f um, passed at y %.3f" [llength $boxes] $side $x0 $x1 $side_y]
}

proc detour_length {detours} {
  set extra 0.0
  foreach detour $detours {
    set extra [expr {$extra + 2 * abs([lindex $detour 2] - $::bar_y)}]
  }
  return $extra
}

# ROOT
# Both halves of the bar are made equally long, detours included, so the root moves away from
# the half with the longer detour.
set west_extra [detour_length [dict get $detours west]]
set east_extra [detour_length [dict get $detours east]]
set root_x [expr {($west_x + $east_x + $east_extra - $west_extra) / 2.0}]
foreach detour [concat [dict get $detours west] [dict get $detours east]] {
  lassign $detour x0 x1
  if {$root_x > $x0 - $clearance && $root_x < $x1 + $clearance} {
    error [format "the root at x %.3f falls on a keep-out" $root_x]
  }
}
puts [format "root at x %.3f, %.3f um from the die centre" $root_x [expr {$root_x - $centre_x}]]

proc bar_path {from to detours} {
  set path [list $from $::bar_y]
  set step [expr {$to < $from ? -1 : 1}]
  set detours [lsort -real -index 0 $detours]
  if {$step < 0} {
    set detours [lreverse $detours]
  }
  foreach detour $detours {
    lassign $detour x0 x1 side_y
    if {$step < 0} {
      set near [expr {$x1 + $::clearance}]
      set far [expr {$x0 - $::clearance}]
    } else {
      set near [expr {$x0 - $::clearance}]
      set far [expr {$x1 + $::clearance}]
    }
    if {($far - $to) * $step > 0} {
      set far $to
    }
    lappend path $near $::bar_y $near $side_y $far $side_y $far $::bar_y
  }
  lappend path $to $::bar_y
  return $path
}

# TRUNK
# The first buffer stands at the pin; the rest split the way to the root into equal spans.
set buffer $::env(HTREE_BUFFER)
set first_y [expr {$clock_y + $::env(HTREE_PIN_GAP)}]
set trunk [list $clock_x $first_y $clock_x $bar_y $root_x $bar_y]
set trunk_spans [expr {int(ceil([path_length $trunk] / $spacing))}]
set net [htree_buffer htree_trunk_0 $buffer $clock_x $first_y $clock_net]
for {set span 1} {$span < $trunk_spans} {incr span} {
  lassign [point_along $trunk [expr {[path_length $trunk] * $span / $trunk_spans}]] x y
  set net [htree_buffer htree_trunk_$span $buffer $x $y $net]
}
set root [htree_buffer htree_root $buffer $root_x $bar_y $net]

# BAR
foreach side {west east} end_x [list $west_x $east_x] {
  set path [bar_path $root_x $end_x [dict get $detours $side]]
  set length [path_length $path]
  set spans [expr {int(ceil($length / $spacing))}]
  set net $root
  for {set span 1} {$span < $spans} {incr span} {
    lassign [point_along $path [expr {$length * $span / $spans}]] x y
    set net [htree_buffer htree_${side}_$span $buffer $x $y $net]
  }
  dict set junctions $side [htree_buffer htree_${side}_junction $buffer $end_x $bar_y $net]
  puts [format "%s half of the bar %.3f um in %d span(s)" $side $length $spans]
}

# TAPS
# Each engine tap buffer stands just outside its engine, at the clk pin, so the last wire is short.
set tap_buffer $::env(HTREE_TAP_BUFFER)
set gap $::env(HTREE_PIN_GAP)
dict for {index inst} $engines {
  lassign [dict get $engine_pins $index] x y
  set side [expr {$x < $centre_x ? "west" : "east"}]
  set y [expr {$y < $bar_y ? $y + $gap : $y - $gap}]
  set pin [$inst findITerm clk]
  $pin disconnect
  set net [htree_buffer htree_tap_engine$index $tap_buffer $x $y [dict get $junctions $side]]
  $pin connect $net
}

# The spine branch is as long as an engine branch and has as many repeaters, so that wire and
# cells share its delay alike at every corner: its junction stands up the north arm as far from
# the root as a bar end, and its tap comes back towards the centre by the engines' tap reach.
set junction_y [expr {$bar_y + $length - abs($centre_x - $root_x)}]
if {$junction_y > [microns [[$block getDieArea] yMax]] - $gap} {
  error [format "the spine junction at y %.3f falls off the die" $junction_y]
}
set path [list $root_x $bar_y $centre_x $bar_y $centre_x $junction_y]
set net $root
for {set span 1} {$span < $spans} {incr span} {
  lassign [point_along $path [expr {$length * $span / $spans}]] x y
  set net [htree_buffer htree_spine_$span $buffer $x $y $net]
}
set spine_junction [htree_buffer htree_spine_junction $buffer $centre_x $junction_y $net]
set spine_tap [htree_buffer htree_tap_spine $tap_buffer $centre_x [expr {$junction_y - $tap_reach + $gap}] $spine_junction]
puts [format "spine junction at y %.3f, spine tap at y %.3f" $junction_y [expr {$junction_y - $tap_reach + $gap}]]

# Every other sink of clk moves to the spine tap.
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[$inst getName] eq "htree_trunk_0"} continue
  $iterm disconnect
  $iterm connect $spine_tap
}

puts "[llength $htree_buffers] H-tree buffers placed"

# ROUTING RULE
# Wide wires on M6 and M7. The kit's width table allows 0.032, 0.16 and wider there, so a
# double-width wire (0.064 um) would be illegal and the router would leave these nets at the
# default width: 0.16 um is the next legal one. Wires wider than 0.032 um need 0.072 um of
# spacing on these layers, more than double the minimum, so that is the rule's spacing.
create_ndr -name htree_wide -width {M6 0.16 M7 0.16} -spacing {M6 0.072 M7 0.072}
foreach inst $htree_buffers {
  set net [[$inst findITerm Y] getNet]
  if {[$net getName] ne "htree_tap_spine_clk"} {
    assign_ndr -ndr htree_wide -net [$net getName]
  }
}
assign_ndr -ndr htree_wide -net [$clock_net getName]
