// Window bank for the mutant proofs, with its storage left as a black box.
module fve_proof_bank (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic                write;
  logic [255:0][127:0] content;

  assign write = ce_in && we_in;

  // The storage sees only writes, so an extra read changes none of its pins.
  fve_proof_array u_array (
    .clk     (clk),
    .write   (write),
    .address (write ? addr_in : 8'd0),
    .data    (write ? wd_in : 128'd0),
    .content (content)
  );

  // The macro reads in every access, writes included. Without an access the
  // output holds, as in the testbench's model of the macro.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= content[addr_in];
    end
  end

endmodule
