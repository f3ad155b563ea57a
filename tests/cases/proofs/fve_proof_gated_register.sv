// Gated data register read as a register with an enable, for the reset checks of the mutants.
module fve_gated_register #(
  parameter int WIDTH = 128
) (
  input  logic             clk,
  input  logic             enable,
  input  logic             test_enable,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // The clock gate latches enable while clk is low, so the gated edge comes
  // exactly when enable or test_enable is set before the rising edge of clk.
  always_ff @(posedge clk) begin
    if (enable || test_enable) begin
      q <= d;
    end
  end

endmodule
