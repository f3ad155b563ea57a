// Storage of a proof bank, left as a black box so that a proof holds for any contents.
module fve_proof_array (
  input  logic                clk,
  input  logic                write,
  input  logic [7:0]          address,
  input  logic [127:0]        data,
  output logic [255:0][127:0] content
);
endmodule
