// Stand-in for the hardened engine in scan simulations of the top, with one flop on each chain.
/* verilator lint_off DECLFILENAME */
/* verilator lint_off UNUSEDSIGNAL */
module fve_engine (
  input  logic         clk,
  input  logic         rst_n,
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
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);
/* verilator lint_on UNUSEDSIGNAL */

  assign bcast_credit = 1'b0;
  assign leaf_valid   = 1'b0;
  assign leaf_data    = '0;
  assign status_idle  = 1'b1;
  assign status_error = 1'b0;

  always_ff @(posedge clk) begin
    scan_out <= scan_in;
  end

endmodule
