source $::env(FLOW_DIR)/lef.tcl
source $::env(FLOW_DIR)/libraries.tcl
read_def $::env(LEVEL_DIR)/1_3_scan_swap.def

# TAPS
set tap TAPCELL_ASAP7_75t_R
cut_rows -endcap_master $tap -halo_width_x $::env(MACRO_ROWS_HALO) -halo_width_y $::env(MACRO_ROWS_HALO)
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $tap -endcap_master $tap \
  -halo_width_x $::env(MACRO_ROWS_HALO) -halo_width_y $::env(MACRO_ROWS_HALO)

# POWER GRID
source $::env(PDN_TCL)
pdngen
global_connect

write_db $::env(LEVEL_DIR)/floorplan.odb
write_def $::env(LEVEL_DIR)/floorplan.def

# A partition also gives an abstract of its floorplan, for top-level work before it is routed.
if {![info exists ::env(ENGINE_PATTERN)]} {
  write_abstract_lef -bloat_occupied_layers $::env(LEVEL_DIR)/$::env(DESIGN_NAME)_floorplan.lef
}
