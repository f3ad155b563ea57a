`timescale 1ns / 1ps

module fve_top_reset_tb;

  localparam int  RESET_CYCLES = 32;    // clk cycles, which also cover the 4 pclk cycles of the minimum
  localparam int  RUN_CYCLES   = 600;
  localparam real CLK_HALF     = 0.357;
  localparam real PCLK_HALF    = 2.5;

  logic        clk;
  logic        pclk;
  logic        rst_n;
  logic        presetn;
  logic        depth_ready;
  logic        pose_valid;
  logic        pose_last;
  logic        apb_pready;
  logic        apb_pslverr;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] pose_data;
  logic [31:0] apb_prdata;
  logic [19:0] scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  fve_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .depth_valid  (1'b0),
    .depth_ready  (depth_ready),
    .depth_data   (64'd0),
    .depth_sof    (1'b0),
    .depth_eol    (1'b0),
    .depth_eof    (1'b0),
    .depth_sensor (1'b0),
    .pose_valid   (pose_valid),
    .pose_ready   (1'b1),
    .pose_data    (pose_data),
    .pose_last    (pose_last),
    .pclk         (pclk),
    .presetn      (presetn),
    .apb_psel     (1'b0),
    .apb_penable  (1'b0),
    .apb_pwrite   (1'b0),
    .apb_paddr    (12'd0),
    .apb_pwdata   (32'd0),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (20'd0),
    .scan_out     (scan_out)
  );

  initial clk = 1'b0;
  always #(CLK_HALF) clk = ~clk;
  initial pclk = 1'b0;
  always #(PCLK_HALF) pclk = ~pclk;

  // CONTROL OUTPUTS
  // Entries 0 to 2 are in the clk domain and sampled on clk, 3 and 4 on pclk.
  localparam int OUTPUTS = 5;
  string names [OUTPUTS] = '{"depth_ready", "pose_valid", "pose_last", "apb_pready", "apb_pslverr"};
  int    unknown [OUTPUTS];
  int    first_known [OUTPUTS];
  int    checked [OUTPUTS];
  bit    released = 1'b0;
  bit    finished = 1'b0;

  function automatic logic [OUTPUTS-1:0] controls();
    return {apb_pslverr, apb_pready, pose_last, pose_valid, depth_ready};
  endfunction

  function automatic void sample(input int first, input int last, input int cycle);
    for (int i = first; i <= last; i++) begin
      if (!$isunknown(controls()[i]) && first_known[i] < 0) begin
        first_known[i] = cycle;
      end
      if (released) begin
        checked[i]++;
        if ($isunknown(controls()[i])) begin
          if (unknown[i] == 0) begin
            $display("unknown: %s in cycle %0d after reset", names[i], checked[i] - 1);
          end
          unknown[i]++;
        end
      end
    end
  endfunction

  // Outputs are sampled at the falling edge of their clock, after the rising edge's updates.
  initial begin
    rst_n   = 1'b0;
    presetn = 1'b0;
    for (int i = 0; i < OUTPUTS; i++) begin
      unknown[i]     = 0;
      first_known[i] = -1;
      checked[i]     = 0;
    end

    for (int cycle = 0; cycle < RESET_CYCLES + RUN_CYCLES; cycle++) begin
      @(negedge clk);
      sample(0, 2, cycle);
      if (cycle == RESET_CYCLES - 1) begin
        rst_n    = 1'b1;
        presetn  = 1'b1;
        released = 1'b1;
      end
    end
    finished = 1'b1;

    for (int i = 0; i < OUTPUTS; i++) begin
      if (first_known[i] < 0) begin
        $display("output %s: never known, unknown in %0d of %0d cycles after the reset",
                 names[i], unknown[i], checked[i]);
      end else begin
        $display("output %s: known from cycle %0d of the reset, unknown in %0d of %0d cycles after it",
                 names[i], first_known[i], unknown[i], checked[i]);
      end
    end
    if (unknown.sum() != 0) begin
      $error("control outputs unknown after reset");
    end else begin
      $display("PASS: no control output unknown after a reset of %0d clk cycles", RESET_CYCLES);
    end
    $finish;
  end

  int pclk_cycle = 0;

  initial begin
    while (!finished) begin
      @(negedge pclk);
      sample(3, 4, pclk_cycle);
      pclk_cycle++;
    end
  end

endmodule
