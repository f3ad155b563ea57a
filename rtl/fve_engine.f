rtl/fve_engine_pkg.sv
rtl/fve_clock_gate.sv
rtl/fve_sram_256x128.sv
rtl/fve_gated_register.sv
rtl/fve_window.sv
rtl/fve_xbar.sv
rtl/fve_lane.sv
rtl/fve_dispatch.sv
rtl/fve_bcast_rx.sv
rtl/fve_leaf_tx.sv
rtl/fve_load_rx.sv
rtl/fve_engine.sv
