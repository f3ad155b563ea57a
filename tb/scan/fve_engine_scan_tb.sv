`timescale 1ns / 1ps

module fve_engine_scan_tb;

  localparam int  CHAINS   = 4;
  localparam real CLK_HALF = 5.0;       // shift at 100 MHz

  logic              clk;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  /* verilator lint_off UNUSEDSIGNAL */
  logic              bcast_credit;
  logic              leaf_valid;
  logic [63:0]       leaf_data;
  logic              status_idle;
  logic              status_error;
  /* verilator lint_on UNUSEDSIGNAL */

  fve_engine dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .bcast_valid  (1'b0),
    .bcast_data   (192'd0),
    .bcast_credit (bcast_credit),
    .load_valid   (1'b0),
    .load_data    (48'd0),
    .leaf_valid   (leaf_valid),
    .leaf_data    (leaf_data),
    .leaf_credit  (1'b0),
    .status_idle  (status_idle),
    .status_error (status_error),
    .scan_en      (1'b1),
    .test_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  initial clk = 1'b0;
  always #(CLK_HALF) clk = ~clk;

  // SHIFT
  // A new pseudo-random bit goes on every input at each falling edge, and both sides are logged
  // a quarter period later. A chain of n flops then shows its input n lines later, and a plain
  // wire in the same line.
  logic [63:0] state = 64'h9E37_79B9_7F4A_7C15;
  int          cycles;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "no +cycles given");
    end
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      state   = state ^ (state << 13);
      state   = state ^ (state >> 7);
      state   = state ^ (state << 17);
      scan_in = state[CHAINS-1:0];
      #(CLK_HALF / 2);
      $display("shift %0d in %b out %b", cycle, scan_in, scan_out);
    end
    $display("shift done %0d cycles", cycles);
    $finish;
  end

endmodule
