// Gated register for the relation proofs, as a register with a load enable.
module fve_gated_register #(
  parameter int WIDTH = 128
) (
  input  logic             clk,
  input  logic             enable,
  input  logic             test_enable,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // The gate's latch holds the enable of the cycle before the edge, so the
  // gated register is a plain register with a load enable.
  always_ff @(posedge clk) begin
    if (enable || test_enable) begin
      q <= d;
    end
  end

endmodule
