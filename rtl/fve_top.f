rtl/fve_sram_256x128.sv
rtl/fve_sram_256x64.sv
rtl/fve_clock_gate.sv
rtl/fve_sync.sv
rtl/fve_reset_sync.sv
rtl/fve_engine_pkg.sv
rtl/fve_gated_register.sv
rtl/fve_window.sv
rtl/fve_xbar.sv
rtl/fve_lane.sv
rtl/fve_dispatch.sv
rtl/fve_bcast_rx.sv
rtl/fve_leaf_tx.sv
rtl/fve_load_rx.sv
rtl/fve_engine.sv
rtl/fve_depth_in.sv
rtl/fve_ingest.sv
rtl/fve_leaf_merge.sv
rtl/fve_vote_update.sv
rtl/fve_vote_agg.sv
rtl/fve_meanshift_lane.sv
rtl/fve_meanshift.sv
rtl/fve_pose_out.sv
rtl/fve_apb.sv
rtl/fve_regs.sv
rtl/fve_model_load.sv
rtl/fve_top.sv
