// Mean-shift over the kept votes, four kernel lanes, one per vote bank.
module fve_meanshift (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [15:0]  cfg_ms_bandwidth,
  input  logic [3:0]   cfg_ms_iterations,
  input  logic [15:0]  cfg_ms_stop,
  input  logic         meanshift_start,
  input  logic [111:0] read_count,
  output logic [3:0]   read_enable,
  output logic [31:0]  read_address,
  input  logic [235:0] read_data,
  output logic [3:0]   result_valid,
  output logic [255:0] result_data,
  input  logic [3:0]   result_taken,
  output logic         meanshift_busy
);

  // FRAME START
  // The vote halves swap only while every lane is idle, so a start is taken at once.
  logic [15:0] bandwidth;
  logic [3:0]  iterations;
  logic [15:0] stop;
  logic [3:0]  lane_busy;

  always_ff @(posedge clk) begin
    if (meanshift_start) begin
      bandwidth  <= cfg_ms_bandwidth;
      iterations <= cfg_ms_iterations;
      stop       <= cfg_ms_stop;
    end
  end

  assign meanshift_busy = meanshift_start || (lane_busy != 4'd0);

  // KERNEL LANES
  for (genvar bank = 0; bank < 4; bank++) begin : lane
    logic [27:0] counts;

    always_comb begin
      for (int joint = 0; joint < 4; joint++) begin
        counts[7*joint +: 7] = read_count[7*(4*joint+bank) +: 7];
      end
    end

    fve_meanshift_lane #(
      .BANK (bank)
    ) u_lane (
      .clk          (clk),
      .rst_n        (rst_n),
      .start        (meanshift_start),
      .bandwidth    (bandwidth),
      .iterations   (iterations),
      .stop         (stop),
      .counts       (counts),
      .read_enable  (read_enable[bank]),
      .read_address (read_address[8*bank +: 8]),
      .read_data    (read_data[59*bank +: 59]),
      .result_valid (result_valid[bank]),
      .result_data  (result_data[64*bank +: 64]),
      .result_taken (result_taken[bank]),
      .lane_busy    (lane_busy[bank])
    );
  end

endmodule
