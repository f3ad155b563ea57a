// Single-port 256 x 64 SRAM wrapper around the kit's fakeram macro.
module fve_sram_256x64 (
  input  logic        clk,
  input  logic        ce,       // access this cycle
  input  logic        we,       // write when ce is set
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata     // valid the cycle after a read
);

  fakeram_256x64 u_ram (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
