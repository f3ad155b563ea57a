// Brenta-FVE top level: four engines, the shared datapath, registers and resets.
module fve_top (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        depth_valid,
  output logic        depth_ready,
  input  logic [63:0] depth_data,
  input  logic        depth_sof,
  input  logic        depth_eol,
  input  logic        depth_eof,
  input  logic        depth_sensor,
  output logic        pose_valid,
  input  logic        pose_ready,
  output logic [63:0] pose_data,
  output logic        pose_last,
  input  logic        pclk,
  input  logic        presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        scan_en,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0] scan_in,            // bits 19:16 are read once the top chains are stitched
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0] scan_out
);

  // RESETS
  logic core_rst_n;
  logic apb_rst_n;
  logic engine_rst_n;

  fve_reset_sync u_core_reset_sync (
    .clk         (clk),
    .rst_async_n (rst_n),
    .test_mode   (test_mode),
    .rst_sync_n  (core_rst_n)
  );

  fve_reset_sync u_apb_reset_sync (
    .clk         (pclk),
    .rst_async_n (presetn),
    .test_mode   (test_mode),
    .rst_sync_n  (apb_rst_n)
  );

  // Engines take the core reset one register later
  always_ff @(posedge clk) begin
    engine_rst_n <= core_rst_n;
  end

  // REGISTER ACCESS
  logic        access_valid;
  logic        access_write;
  logic [9:0]  access_addr;
  logic [31:0] access_wdata;
  logic        access_done;
  logic [31:0] access_rdata;
  logic        access_error;

  fve_apb u_apb (
    .pclk         (pclk),
    .apb_rst_n    (apb_rst_n),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .clk          (clk),
    .core_rst_n   (core_rst_n),
    .access_valid (access_valid),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_done  (access_done),
    .access_rdata (access_rdata),
    .access_error (access_error)
  );

  // Configuration
  logic        cfg_run;
  logic        flush_pulse;
  logic [9:0]  cfg_frame_width;
  logic [8:0]  cfg_frame_height;
  logic [14:0] cfg_depth_min;
  logic [14:0] cfg_depth_max;
  logic [15:0] cfg_ms_bandwidth;
  logic [3:0]  cfg_ms_iterations;
  logic [15:0] cfg_ms_stop;

  // Status and counts
  logic        ingest_in_frame;
  logic        ingest_running;
  logic        datapath_idle;
  logic        pose_pending;
  logic        geometry_error_pulse;
  logic [2:0]  pixel_count_add;
  logic        conflicts_add_valid;
  logic [31:0] conflicts_add;
  logic        pose_sent_pulse;
  logic [3:0]  replacement_pulse;
  logic [3:0]  status_idle;
  logic [3:0]  status_error;

  // Model load
  logic        load_write;
  logic [9:0]  load_addr;
  logic [31:0] load_value;
  logic [15:0] load_header;
  logic [2:0]  load_engine;
  logic [3:0]  load_valid;
  logic [47:0] load_data;

  fve_regs u_regs (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .access_valid         (access_valid),
    .access_write         (access_write),
    .access_addr          (access_addr),
    .access_wdata         (access_wdata),
    .access_done          (access_done),
    .access_rdata         (access_rdata),
    .access_error         (access_error),
    .cfg_run              (cfg_run),
    .flush_pulse          (flush_pulse),
    .cfg_frame_width      (cfg_frame_width),
    .cfg_frame_height     (cfg_frame_height),
    .cfg_depth_min        (cfg_depth_min),
    .cfg_depth_max        (cfg_depth_max),
    .cfg_ms_bandwidth     (cfg_ms_bandwidth),
    .cfg_ms_iterations    (cfg_ms_iterations),
    .cfg_ms_stop          (cfg_ms_stop),
    .ingest_in_frame      (ingest_in_frame),
    .ingest_running       (ingest_running),
    .datapath_idle        (datapath_idle),
    .pose_pending         (pose_pending),
    .geometry_error_pulse (geometry_error_pulse),
    .pixel_count_add      (pixel_count_add),
    .conflicts_add_valid  (conflicts_add_valid),
    .conflicts_add        (conflicts_add),
    .pose_sent_pulse      (pose_sent_pulse),
    .replacement_pulse    (replacement_pulse),
    .status_idle          (status_idle),
    .status_error         (status_error),
    .load_write           (load_write),
    .load_addr            (load_addr),
    .load_value           (load_value),
    .load_header          (load_header),
    .load_engine          (load_engine)
  );

  fve_model_load u_model_load (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .load_write  (load_write),
    .load_addr   (load_addr),
    .load_value  (load_value),
    .load_header (load_header),
    .load_engine (load_engine),
    .load_valid  (load_valid),
    .load_data   (load_data)
  );

  // DEPTH INPUT AND INGEST
  logic         beat_valid;
  logic         beat_ready;
  logic [63:0]  beat_data;
  logic         beat_sof;
  logic         beat_eol;
  logic         beat_eof;
  logic         beat_sensor;
  logic         beat_flush;
  logic         depth_in_idle;
  logic         ingest_idle;
  logic         bcast_valid;
  logic [191:0] bcast_data;
  logic [3:0]   bcast_credit;

  fve_depth_in u_depth_in (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .depth_valid   (depth_valid),
    .depth_ready   (depth_ready),
    .depth_data    (depth_data),
    .depth_sof     (depth_sof),
    .depth_eol     (depth_eol),
    .depth_eof     (depth_eof),
    .depth_sensor  (depth_sensor),
    .cfg_run       (cfg_run),
    .flush_pulse   (flush_pulse),
    .beat_valid    (beat_valid),
    .beat_ready    (beat_ready),
    .beat_data     (beat_data),
    .beat_sof      (beat_sof),
    .beat_eol      (beat_eol),
    .beat_eof      (beat_eof),
    .beat_sensor   (beat_sensor),
    .beat_flush    (beat_flush),
    .depth_in_idle (depth_in_idle)
  );

  fve_ingest u_ingest (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .beat_valid           (beat_valid),
    .beat_ready           (beat_ready),
    .beat_data            (beat_data),
    .beat_sof             (beat_sof),
    .beat_eol             (beat_eol),
    .beat_eof             (beat_eof),
    .beat_sensor          (beat_sensor),
    .beat_flush           (beat_flush),
    .depth_in_idle        (depth_in_idle),
    .cfg_run              (cfg_run),
    .cfg_frame_width      (cfg_frame_width),
    .cfg_frame_height     (cfg_frame_height),
    .cfg_depth_min        (cfg_depth_min),
    .cfg_depth_max        (cfg_depth_max),
    .bcast_valid          (bcast_valid),
    .bcast_data           (bcast_data),
    .bcast_credit         (bcast_credit),
    .ingest_in_frame      (ingest_in_frame),
    .ingest_running       (ingest_running),
    .ingest_idle          (ingest_idle),
    .geometry_error_pulse (geometry_error_pulse),
    .pixel_count_add      (pixel_count_add)
  );

  // ENGINES
  logic [3:0]   leaf_valid;
  logic [255:0] leaf_data;
  logic [3:0]   leaf_credit;

  fve_engine u_engine0 (
    .clk          (clk),
    .rst_n        (engine_rst_n),
    .bcast_valid  (bcast_valid),
    .bcast_data   (bcast_data),
    .bcast_credit (bcast_credit[0]),
    .load_valid   (load_valid[0]),
    .load_data    (load_data),
    .leaf_valid   (leaf_valid[0]),
    .leaf_data    (leaf_data[63:0]),
    .leaf_credit  (leaf_credit[0]),
    .status_idle  (status_idle[0]),
    .status_error (status_error[0]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[3:0]),
    .scan_out     (scan_out[3:0])
  );

  fve_engine u_engine1 (
    .clk          (clk),
    .rst_n        (engine_rst_n),
    .bcast_valid  (bcast_valid),
    .bcast_data   (bcast_data),
    .bcast_credit (bcast_credit[1]),
    .load_valid   (load_valid[1]),
    .load_data    (load_data),
    .leaf_valid   (leaf_valid[1]),
    .leaf_data    (leaf_data[127:64]),
    .leaf_credit  (leaf_credit[1]),
    .status_idle  (status_idle[1]),
    .status_error (status_error[1]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[7:4]),
    .scan_out     (scan_out[7:4])
  );

  fve_engine u_engine2 (
    .clk          (clk),
    .rst_n        (engine_rst_n),
    .bcast_valid  (bcast_valid),
    .bcast_data   (bcast_data),
    .bcast_credit (bcast_credit[2]),
    .load_valid   (load_valid[2]),
    .load_data    (load_data),
    .leaf_valid   (leaf_valid[2]),
    .leaf_data    (leaf_data[191:128]),
    .leaf_credit  (leaf_credit[2]),
    .status_idle  (status_idle[2]),
    .status_error (status_error[2]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[11:8]),
    .scan_out     (scan_out[11:8])
  );

  fve_engine u_engine3 (
    .clk          (clk),
    .rst_n        (engine_rst_n),
    .bcast_valid  (bcast_valid),
    .bcast_data   (bcast_data),
    .bcast_credit (bcast_credit[3]),
    .load_valid   (load_valid[3]),
    .load_data    (load_data),
    .leaf_valid   (leaf_valid[3]),
    .leaf_data    (leaf_data[255:192]),
    .leaf_credit  (leaf_credit[3]),
    .status_idle  (status_idle[3]),
    .status_error (status_error[3]),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[15:12]),
    .scan_out     (scan_out[15:12])
  );

  // Top chains are stitched after placement
  assign scan_out[19:16] = 4'd0;

  // VOTE PATH
  logic [15:0]  joint_full;
  logic [943:0] joint_min_key;
  logic [3:0]   queue_valid;
  logic [243:0] queue_data;
  logic [3:0]   queue_ready;
  logic         queues_empty;
  logic         frame_end_valid;
  logic         frame_end_flush;
  logic         frame_end_ready;
  logic         merge_idle;
  logic         vote_idle;
  logic         meanshift_busy;
  logic         meanshift_start;
  logic [111:0] read_count;
  logic [3:0]   read_enable;
  logic [31:0]  read_address;
  logic [235:0] read_data;
  logic [3:0]   result_valid;
  logic [255:0] result_data;
  logic [3:0]   result_taken;

  fve_leaf_merge u_leaf_merge (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .leaf_valid          (leaf_valid),
    .leaf_data           (leaf_data),
    .leaf_credit         (leaf_credit),
    .joint_full          (joint_full),
    .joint_min_key       (joint_min_key),
    .queue_valid         (queue_valid),
    .queue_data          (queue_data),
    .queue_ready         (queue_ready),
    .queues_empty        (queues_empty),
    .frame_end_valid     (frame_end_valid),
    .frame_end_flush     (frame_end_flush),
    .frame_end_ready     (frame_end_ready),
    .conflicts_add_valid (conflicts_add_valid),
    .conflicts_add       (conflicts_add),
    .merge_idle          (merge_idle)
  );

  fve_vote_agg u_vote_agg (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .queue_valid       (queue_valid),
    .queue_data        (queue_data),
    .queue_ready       (queue_ready),
    .queues_empty      (queues_empty),
    .frame_end_valid   (frame_end_valid),
    .frame_end_flush   (frame_end_flush),
    .frame_end_ready   (frame_end_ready),
    .joint_full        (joint_full),
    .joint_min_key     (joint_min_key),
    .replacement_pulse (replacement_pulse),
    .meanshift_busy    (meanshift_busy),
    .meanshift_start   (meanshift_start),
    .read_count        (read_count),
    .read_enable       (read_enable),
    .read_address      (read_address),
    .read_data         (read_data),
    .vote_idle         (vote_idle)
  );

  // MEAN-SHIFT AND POSE OUTPUT
  fve_meanshift u_meanshift (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .cfg_ms_bandwidth  (cfg_ms_bandwidth),
    .cfg_ms_iterations (cfg_ms_iterations),
    .cfg_ms_stop       (cfg_ms_stop),
    .meanshift_start   (meanshift_start),
    .read_count        (read_count),
    .read_enable       (read_enable),
    .read_address      (read_address),
    .read_data         (read_data),
    .result_valid      (result_valid),
    .result_data       (result_data),
    .result_taken      (result_taken),
    .meanshift_busy    (meanshift_busy)
  );

  fve_pose_out u_pose_out (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .result_valid    (result_valid),
    .result_data     (result_data),
    .result_taken    (result_taken),
    .pose_valid      (pose_valid),
    .pose_ready      (pose_ready),
    .pose_data       (pose_data),
    .pose_last       (pose_last),
    .frame_end_valid (frame_end_valid),
    .frame_end_flush (frame_end_flush),
    .meanshift_busy  (meanshift_busy),
    .ingest_idle     (ingest_idle),
    .merge_idle      (merge_idle),
    .vote_idle       (vote_idle),
    .pose_sent_pulse (pose_sent_pulse),
    .pose_pending    (pose_pending),
    .datapath_idle   (datapath_idle)
  );

endmodule
