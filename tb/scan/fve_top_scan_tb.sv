`timescale 1ns / 1ps

module fve_top_scan_tb;

  localparam int  CHAINS   = 20;
  localparam real CLK_HALF = 5.0;       // both clocks shift at 100 MHz

  logic              clk;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  /* verilator lint_off UNUSEDSIGNAL */
  logic              depth_ready;
  logic              pose_valid;
  logic [63:0]       pose_data;
  logic              pose_last;
  logic [31:0]       apb_prdata;
  logic              apb_pready;
  logic              apb_pslverr;
  /* verilator lint_on UNUSEDSIGNAL */

  fve_top dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .depth_valid  (1'b0),
    .depth_ready  (depth_ready),
    .depth_data   (64'd0),
    .depth_sof    (1'b0),
    .depth_eol    (1'b0),
    .depth_eof    (1'b0),
    .depth_sensor (1'b0),
    .pose_valid   (pose_valid),
    .pose_ready   (1'b0),
    .pose_data    (pose_data),
    .pose_last    (pose_last),
    .pclk         (clk),
    .presetn      (1'b1),
    .apb_psel     (1'b0),
    .apb_penable  (1'b0),
    .apb_pwrite   (1'b0),
    .apb_paddr    (12'd0),
    .apb_pwdata   (32'd0),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .scan_en      (1'b1),
    .test_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  initial clk = 1'b0;
  always #(CLK_HALF) clk = ~clk;

  // ENGINE SCAN PORTS
  logic [15:0] engine_in;

  assign engine_in = {dut.u_engine3.scan_in, dut.u_engine2.scan_in, dut.u_engine1.scan_in, dut.u_engine0.scan_in};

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
      $display("shift %0d in %b out %b engine %b", cycle, scan_in, scan_out, engine_in);
    end
    $display("shift done %0d cycles", cycles);
    $finish;
  end

endmodule
