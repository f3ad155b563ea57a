// Macro for the relation proofs, with read data free in every cycle.
module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  // Any value in any cycle covers every model of the macro, the
  // testbench's and the kit's among them. $anyseq needs the Verilog reader.
  assign rd_out = $anyseq;

endmodule
