# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# SPINE AND MESH
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M3 -width 0.018 -spacing 0.054 -pitch 10.8 -offset 1.089
# M5 stays 1.5 um from both side edges: a strap at 0.3 um put its rail vias beside the M4 pins
# of the west edge, where the router left spacing violations.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 21.6 -offset 2.0
# M8 and M9 carry only power: straps of the widest that the rules allow (2.0 um) on the
# tightest pitch with the 1.0 um spacing that wide straps need.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 10.8 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M3}
add_pdn_connect -grid core -layers {M3 M5}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Stock via arrays here break the V6 and V8 spacing rules, so the cuts are spread.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ENGINES, FROM M7 DOWN TO THEIR M6 PINS
define_pdn_grid -name engine -voltage_domains CORE -macro -cells {fve_engine} -halo 0
add_pdn_connect -grid engine -layers {M6 M7} -cut_pitch {0.34 0.08}

# VOTE BANKS
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_.*} -halo 2
add_pdn_connect -grid sram -layers {M4 M5}
