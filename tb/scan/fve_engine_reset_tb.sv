`timescale 1ns / 1ps

module fve_engine_reset_tb;

  localparam int  RESET_CYCLES = 32;    // the specification's minimum
  localparam int  RUN_CYCLES   = 600;
  localparam real CLK_HALF     = 0.357;

  logic         clk;
  logic         rst_n;
  logic         bcast_credit;
  logic         leaf_valid;
  logic         status_idle;
  logic         status_error;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]  leaf_data;
  logic [3:0]   scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  fve_engine dut (
    .clk          (clk),
    .rst_n        (rst_n),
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
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (4'd0),
    .scan_out     (scan_out)
  );

  initial clk = 1'b0;
  always #(CLK_HALF) clk = ~clk;

  // CONTROL OUTPUTS
  localparam int OUTPUTS = 4;
  string names [OUTPUTS] = '{"bcast_credit", "leaf_valid", "status_idle", "status_error"};
  int    unknown [OUTPUTS];
  int    first_known [OUTPUTS];
  int    checked [OUTPUTS];
  bit    released = 1'b0;

  function automatic logic [OUTPUTS-1:0] controls();
    return {status_error, status_idle, leaf_valid, bcast_credit};
  endfunction

  function automatic void sample(input int cycle);
    for (int i = 0; i < OUTPUTS; i++) begin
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

  // Outputs are sampled at the falling edge, after the rising edge's updates.
  initial begin
    rst_n = 1'b0;
    for (int i = 0; i < OUTPUTS; i++) begin
      unknown[i]     = 0;
      first_known[i] = -1;
      checked[i]     = 0;
    end

    for (int cycle = 0; cycle < RESET_CYCLES + RUN_CYCLES; cycle++) begin
      @(negedge clk);
      sample(cycle);
      if (cycle == RESET_CYCLES - 1) begin
        rst_n    = 1'b1;
        released = 1'b1;
      end
    end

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

endmodule
