// Engine with free inputs, reset in its first two cycles.
module fve_relation_engine (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         bcast_valid,
  input  logic [191:0] bcast_data,
  input  logic         load_valid,
  input  logic [47:0]  load_data,
  input  logic         leaf_credit,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in
);

  logic        bcast_credit;
  logic        leaf_valid;
  logic [63:0] leaf_data;
  logic        status_idle;
  logic        status_error;
  logic [3:0]  scan_out;
  logic        checking;

  fve_engine u_engine (
    .clk            (clk),
    .rst_n          (rst_n),
    .proof_checking (checking),
    .bcast_valid    (bcast_valid),
    .bcast_data     (bcast_data),
    .bcast_credit   (bcast_credit),
    .load_valid     (load_valid),
    .load_data      (load_data),
    .leaf_valid     (leaf_valid),
    .leaf_data      (leaf_data),
    .leaf_credit    (leaf_credit),
    .status_idle    (status_idle),
    .status_error   (status_error),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // RESET AT THE START
  // The engine registers rst_n once, so its units are reset from the second
  // cycle, and the checks start after that.
  logic [1:0] cycle;

  initial cycle = 2'd0;

  always_ff @(posedge clk) begin
    if (cycle != 2'd3) begin
      cycle <= cycle + 2'd1;
    end
  end

  assign checking = (cycle == 2'd3);

  always_comb begin
    if (cycle < 2'd2) begin
      assume (!rst_n);
    end
  end

endmodule
