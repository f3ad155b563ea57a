# Settings of laypnr for the top's stages (PNR_TOP_SETTINGS). In the clock-tree stage the H-tree
# does not exist yet when this is read, so only the routing stages find its nets.

# H-tree nets, from clk to the five taps' inputs, on M6 and M7; ways into pins may leave them.
# The tree's own route draws them so, and the later routes leave its wires alone.
set htree_nets [get_nets -quiet {clk htree_trunk_*_clk htree_root_clk htree_west_*_clk htree_east_*_clk htree_spine_*_clk}]
if {[llength $htree_nets]} {
  set_net_routing -layers M6-M7 $htree_nets
  puts "[llength $htree_nets] H-tree nets held to M6 and M7"
}

# Held nets
# The tree's own route holds every other net out of detailed routing as a special net, and laypnr
# names each one that stays open in a single DRT-9828 warning (65,258 names in run htree-3).
suppress_message DRT 9828

# Skew of the top's own tree
# Unbounded, laypnr's tree builder spends skew on data paths: flow-3 clocked the pose register
# u_pose_out.pose_data[9] through a leaf buffer of its own 64 ps late, 33 ps after the top's mean
# arrival at SS, against the 30 ps that port registers may differ from it. The bound holds every
# register of the tree within 30 ps of every other, so within 30 ps of the mean.
set ::tree_limits {-max_skew 30}
