// Window and crossbar with the mutant's bank output register beside the original.
module fve_relation_bank
  import fve_engine_pkg::*;
#(
  parameter bit SERVED_TERM = 1'b1,   // 0 compares the port depths in every cycle from the fourth
  parameter int PORTS       = 8
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  probe_t [PORTS-1:0]  probe,
  input  logic                centre_valid,
  input  logic [3:0]          centre_bank,
  input  logic [7:0]          centre_address,
  input  logic                write_load,
  input  logic [3:0]          write_bank_in,
  input  logic [7:0]          write_address_in,
  input  logic [127:0]        write_data_in
);

  logic                    write_valid;
  logic [3:0]              write_bank;
  logic [7:0]              write_address;
  logic                    write_grant;
  logic                    write_done;
  logic [BANKS-1:0]        bank_ce;
  logic [BANKS-1:0]        bank_we;
  logic [BANKS-1:0][7:0]   bank_address;
  logic [BANKS-1:0][127:0] bank_q;
  logic [127:0]            bank_q_mutant;
  logic                    bank_loading;
  logic [PORTS-1:0]        probe_served;
  logic [PORTS-1:0][15:0]  probe_depth;
  logic [PORTS-1:0][15:0]  probe_depth_mutant;
  logic                    centre_served;
  logic [127:0]            centre_word;
  logic [127:0]            centre_word_mutant;
  logic [3:0]              conflicts;
  logic                    checking;
  logic [1:0]              settle;      // cycles since the first reset, up to 3

  fve_window u_window (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .bank_ce          (bank_ce),
    .bank_we          (bank_we),
    .bank_address     (bank_address),
    .bank_q           (bank_q),
    .bank_q_mutant    (bank_q_mutant),
    .bank_loading     (bank_loading),
    .proof_checking   (checking),
    .write_load       (write_load),
    .write_bank_in    (write_bank_in),
    .write_address_in (write_address_in),
    .write_data_in    (write_data_in),
    .write_valid      (write_valid),
    .write_bank       (write_bank),
    .write_address    (write_address),
    .write_grant      (write_grant),
    .write_done       (write_done)
  );

  fve_xbar #(
    .PORTS (PORTS)
  ) u_xbar (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .probe              (probe),
    .probe_served       (probe_served),
    .probe_depth        (probe_depth),
    .probe_depth_mutant (probe_depth_mutant),
    .centre_valid       (centre_valid),
    .centre_bank        (centre_bank),
    .centre_address     (centre_address),
    .centre_served      (centre_served),
    .centre_word        (centre_word),
    .centre_word_mutant (centre_word_mutant),
    .write_valid        (write_valid),
    .write_bank         (write_bank),
    .write_address      (write_address),
    .write_grant        (write_grant),
    .bank_ce            (bank_ce),
    .bank_we            (bank_we),
    .bank_address       (bank_address),
    .bank_q             (bank_q),
    .bank_q_mutant      (bank_q_mutant),
    .bank_loading       (bank_loading),
    .proof_checking     (checking),
    .conflicts          (conflicts)
  );

  // RESET AT THE START
  // Every check and lemma starts in the cycle after the first reset, so the
  // registers that the reset leaves free are free in the proof too.
  initial checking = 1'b0;
  initial settle = 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checking <= 1'b1;
    end
    if (checking && settle != 2'd3) begin
      settle <= settle + 2'd1;
    end
  end

  // RELATION
  // The lanes read a port's depth only with its served flag, and the
  // dispatcher reads the centre word only with centre_served.
  always_comb begin
    if (!checking) begin
      assume (!rst_n);
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        assert (!(SERVED_TERM ? probe_served[p] : settle == 2'd3) || probe_depth_mutant[p] == probe_depth[p]);
      end
      assert (!centre_served || centre_word_mutant == centre_word);
    end
  end

endmodule
