// Tree engine that evaluates LANES trees on every broadcast pixel.
module fve_engine
  import fve_engine_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         rst_n,          // synchronous, registered in the top

  input  logic         bcast_valid,
  input  logic [191:0] bcast_data,
  output logic         bcast_credit,

  input  logic         load_valid,
  input  logic [47:0]  load_data,

  output logic         leaf_valid,
  output logic [63:0]  leaf_data,
  input  logic         leaf_credit,

  output logic         status_idle,
  output logic         status_error,

  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         test_mode,      // no reset synchronizer in the engine
  input  logic [3:0]   scan_in,        // connected when the chains are stitched
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out
);

  localparam int PORTS = 2 * LANES;

  // Chains are stitched after placement.
  assign scan_out = '0;

  // RESET
  // rst_n is registered once more here, off the port, before it fans out.
  // The port input registers still take rst_n itself, so a transfer in the
  // first cycle after rst_n rises waits in them until the units leave reset.
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // CONFIGURATION
  logic [9:0]       frame_width;
  logic [15:0]      background;
  logic [10:0]      vote_threshold;
  logic [1:0][9:0]  cx;
  logic [1:0][8:0]  cy;
  logic [1:0][15:0] inv_fx;
  logic [1:0][15:0] inv_fy;

  // UNIT CONNECTIONS
  logic                   write_load;
  logic [3:0]             write_bank_in;
  logic [7:0]             write_address_in;
  logic [127:0]           write_data_in;
  logic                   write_valid;
  logic [3:0]             write_bank;
  logic [7:0]             write_address;
  logic                   write_grant;
  logic                   write_done;

  logic [BANKS-1:0]        bank_ce;
  logic [BANKS-1:0]        bank_we;
  logic [BANKS-1:0][7:0]   bank_address;
  logic [BANKS-1:0][127:0] bank_q;

  logic                   line_push;
  line_info_t             line_info;
  logic                   line_room;
  logic                   end_push;
  frame_end_t             end_info;
  logic                   end_room;
  logic [5:0]             retire_line;

  logic                   centre_valid;
  logic [3:0]             centre_bank;
  logic [7:0]             centre_address;
  logic                   centre_served;
  logic [127:0]           centre_word;

  logic                   pixel_push;
  pixel_t                 pixel_out;
  logic [LANES-1:0]       pixel_room;
  logic [LANES-1:0]       lane_pending;
  logic [LANES-1:0][5:0]  lane_distance;
  logic [LANES-1:0]       lane_busy;

  probe_t [PORTS-1:0]       probe;
  logic [PORTS-1:0]         probe_served;
  logic [PORTS-1:0][15:0]   probe_depth;
  logic [3:0]               conflicts;

  logic [LANES-1:0]       vote_valid;
  leaf_t [LANES-1:0]      vote_leaf;
  point_t [LANES-1:0]     vote_point;
  logic [LANES-1:0][1:0]  vote_release;

  logic                   marker_request;
  logic                   marker_flush;
  logic                   marker_queued;

  logic                   sram_valid;
  logic [1:0]             sram_quarter;
  logic [31:0]            sram_data;
  logic [LANES-1:0]       node_write;
  logic [LANES-1:0]       leaf_write;
  logic [7:0]             load_address;

  logic                   receiver_busy;
  logic                   dispatcher_busy;
  logic                   transmitter_busy;
  logic                   engine_idle;

  // UNITS
  fve_bcast_rx u_bcast_rx (
    .clk           (clk),
    .rst_n         (reset_n),
    .port_rst_n    (rst_n),
    .scan_en       (scan_en),
    .bcast_valid   (bcast_valid),
    .bcast_data    (bcast_data),
    .bcast_credit  (bcast_credit),
    .retire_line   (retire_line),
    .write_load    (write_load),
    .write_bank    (write_bank_in),
    .write_address (write_address_in),
    .write_data    (write_data_in),
    .write_busy    (write_valid),
    .write_done    (write_done),
    .line_push     (line_push),
    .line_info     (line_info),
    .line_room     (line_room),
    .end_push      (end_push),
    .end_info      (end_info),
    .end_room      (end_room),
    .busy          (receiver_busy)
  );

  fve_window u_window (
    .clk              (clk),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .bank_ce          (bank_ce),
    .bank_we          (bank_we),
    .bank_address     (bank_address),
    .bank_q           (bank_q),
    .write_load       (write_load),
    .write_bank_in    (write_bank_in),
    .write_address_in (write_address_in),
    .write_data_in    (write_data_in),
    .write_valid      (write_valid),
    .write_bank       (write_bank),
    .write_address    (write_address),
    .write_grant      (write_grant),
    .write_done       (write_done)
  );

  fve_xbar #(
    .PORTS (PORTS)
  ) u_xbar (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .probe          (probe),
    .probe_served   (probe_served),
    .probe_depth    (probe_depth),
    .centre_valid   (centre_valid),
    .centre_bank    (centre_bank),
    .centre_address (centre_address),
    .centre_served  (centre_served),
    .centre_word    (centre_word),
    .write_valid    (write_valid),
    .write_bank     (write_bank),
    .write_address  (write_address),
    .write_grant    (write_grant),
    .bank_ce        (bank_ce),
    .bank_we        (bank_we),
    .bank_address   (bank_address),
    .bank_q         (bank_q),
    .conflicts      (conflicts)
  );

  fve_dispatch #(
    .LANES (LANES)
  ) u_dispatch (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .frame_width    (frame_width),
    .cx             (cx),
    .cy             (cy),
    .inv_fx         (inv_fx),
    .inv_fy         (inv_fy),
    .line_push      (line_push),
    .line_info      (line_info),
    .line_room      (line_room),
    .end_push       (end_push),
    .end_info       (end_info),
    .end_room       (end_room),
    .retire_line    (retire_line),
    .centre_valid   (centre_valid),
    .centre_bank    (centre_bank),
    .centre_address (centre_address),
    .centre_served  (centre_served),
    .centre_word    (centre_word),
    .pixel_push     (pixel_push),
    .pixel_out      (pixel_out),
    .pixel_room     (pixel_room),
    .lane_pending   (lane_pending),
    .lane_distance  (lane_distance),
    .lane_busy      (lane_busy),
    .marker_request (marker_request),
    .marker_flush   (marker_flush),
    .marker_queued  (marker_queued),
    .busy           (dispatcher_busy)
  );

  for (genvar index = 0; index < LANES; index++) begin : g_lane
    fve_lane u_lane (
      .clk              (clk),
      .rst_n            (reset_n),
      .scan_en          (scan_en),
      .background       (background),
      .pixel_push       (pixel_push),
      .pixel_in         (pixel_out),
      .pixel_room       (pixel_room[index]),
      .probe            (probe[2 * index +: 2]),
      .probe_served     (probe_served[2 * index +: 2]),
      .probe_depth      (probe_depth[2 * index +: 2]),
      .vote_valid       (vote_valid[index]),
      .vote_leaf        (vote_leaf[index]),
      .vote_point       (vote_point[index]),
      .vote_release     (vote_release[index]),
      .load_valid       (sram_valid),
      .load_quarter     (sram_quarter),
      .load_data        (sram_data),
      .node_write       (node_write[index]),
      .leaf_write       (leaf_write[index]),
      .load_address     (load_address),
      .retire_line      (retire_line),
      .pending          (lane_pending[index]),
      .pending_distance (lane_distance[index]),
      .busy             (lane_busy[index])
    );
  end

  fve_leaf_tx #(
    .LANES (LANES)
  ) u_leaf_tx (
    .clk            (clk),
    .rst_n          (reset_n),
    .port_rst_n     (rst_n),
    .scan_en        (scan_en),
    .vote_threshold (vote_threshold),
    .vote_valid     (vote_valid),
    .vote_leaf      (vote_leaf),
    .vote_point     (vote_point),
    .vote_release   (vote_release),
    .conflicts      (conflicts),
    .marker_request (marker_request),
    .marker_flush   (marker_flush),
    .marker_queued  (marker_queued),
    .leaf_valid     (leaf_valid),
    .leaf_data      (leaf_data),
    .leaf_credit    (leaf_credit),
    .busy           (transmitter_busy)
  );

  fve_load_rx #(
    .LANES (LANES)
  ) u_load_rx (
    .clk            (clk),
    .rst_n          (reset_n),
    .port_rst_n     (rst_n),
    .scan_en        (scan_en),
    .load_valid     (load_valid),
    .load_data      (load_data),
    .engine_idle    (engine_idle),
    .sram_valid     (sram_valid),
    .sram_quarter   (sram_quarter),
    .sram_data      (sram_data),
    .node_write     (node_write),
    .leaf_write     (leaf_write),
    .load_address   (load_address),
    .frame_width    (frame_width),
    .background     (background),
    .vote_threshold (vote_threshold),
    .cx             (cx),
    .cy             (cy),
    .inv_fx         (inv_fx),
    .inv_fy         (inv_fy),
    .status_error   (status_error)
  );

  // STATUS
  assign engine_idle = status_idle;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      status_idle <= 1'b1;
    end else begin
      status_idle <= !receiver_busy && !dispatcher_busy && !transmitter_busy && (lane_busy == '0);
    end
  end

endmodule
