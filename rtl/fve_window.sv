// Window of the last 48 lines in twelve banks, with the write staging word.
module fve_window
  import fve_engine_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // bank pins from the crossbar
  input  logic [BANKS-1:0]        bank_ce,
  input  logic [BANKS-1:0]        bank_we,
  input  logic [BANKS-1:0][7:0]   bank_address,
  output logic [BANKS-1:0][127:0] bank_q,

  // write staging, loaded by the broadcast receiver
  input  logic                    write_load,
  input  logic [3:0]              write_bank_in,
  input  logic [7:0]              write_address_in,
  input  logic [127:0]            write_data_in,
  output logic                    write_valid,
  output logic [3:0]              write_bank,
  output logic [7:0]              write_address,
  input  logic                    write_grant,
  output logic                    write_done
);

  // WRITE STAGING
  logic [127:0] write_data;

  fve_gated_register #(
    .WIDTH (140)
  ) u_write_word (
    .clk         (clk),
    .enable      (write_load),
    .test_enable (scan_en),
    .d           ({write_bank_in, write_address_in, write_data_in}),
    .q           ({write_bank, write_address, write_data})
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      write_done  <= 1'b0;
    end else begin
      write_valid <= write_load || (write_valid && !write_grant);
      write_done  <= write_valid && write_grant;
    end
  end

  // BANKS
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic         read_issued;
    logic [127:0] read_data;

    fve_sram_256x128 u_bank (
      .clk   (clk),
      .ce    (bank_ce[bank]),
      .we    (bank_we[bank]),
      .addr  (bank_address[bank]),
      .wdata (write_data),
      .rdata (read_data)
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_issued <= 1'b0;
      end else begin
        read_issued <= bank_ce[bank] && !bank_we[bank];
      end
    end

    // Read data is registered beside the macro before the crossbar wires.
    fve_gated_register #(
      .WIDTH (128)
    ) u_output (
      .clk         (clk),
      .enable      (read_issued),
      .test_enable (scan_en),
      .d           (read_data),
      .q           (bank_q[bank])
    );
  end

endmodule
