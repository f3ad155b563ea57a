// Crossbar from the lanes' probe ports to the twelve window banks.
module fve_xbar
  import fve_engine_pkg::*;
#(
  parameter int PORTS = 8
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // probes, registered in the lanes
  input  probe_t [PORTS-1:0]          probe,
  output logic [PORTS-1:0]            probe_served,
  output logic [PORTS-1:0][15:0]      probe_depth,

  // centre word reads of the dispatcher
  input  logic                        centre_valid,
  input  logic [3:0]                  centre_bank,
  input  logic [7:0]                  centre_address,
  output logic                        centre_served,
  output logic [127:0]                centre_word,

  // window write
  input  logic                        write_valid,
  input  logic [3:0]                  write_bank,
  input  logic [7:0]                  write_address,
  output logic                        write_grant,

  // bank pins and registered bank data
  output logic [BANKS-1:0]            bank_ce,
  output logic [BANKS-1:0]            bank_we,
  output logic [BANKS-1:0][7:0]       bank_address,
  input  logic [BANKS-1:0][127:0]     bank_q,

  output logic [3:0]                  conflicts      // probes that lost, per cycle
);

  localparam int POINTER_BITS = $clog2(PORTS);
  localparam int SOURCES      = BANKS * 8;          // one per bank and pixel of the word
  localparam int QUARTERS     = 4;                  // copies of the centre select, one per 32 bits

  // REQUEST TRANSIT
  // The lanes' requests are registered again in every slice, beside its
  // banks, so the wire from a lane gets a cycle of its own and each slice
  // arbitrates from its own copy.
  probe_t [PORTS-1:0] request_in [SLICES];

  always_ff @(posedge clk) begin
    for (int slice = 0; slice < SLICES; slice++) begin
      request_in[slice] <= probe;
      if (!rst_n) begin
        for (int p = 0; p < PORTS; p++) begin
          request_in[slice][p].valid <= 1'b0;
        end
      end
    end
  end

  // ROTATING PRIORITY
  // The pointer moves one port a barrel turn. All barrels turn together from
  // reset and lane k drives ports 2k and 2k + 1, so each slot finds the
  // pointer one port further at each of its turns. Moving it every cycle
  // skipped ports at four lanes and could starve a re-issued probe.
  // ahead[q][p] is set when port q precedes port p. It is decoded a cycle
  // early so that arbitration only sees flops.
  logic [3:0]              turn_cycle;
  logic                    turn_end;
  logic [POINTER_BITS-1:0] pointer;
  logic [POINTER_BITS-1:0] pointer_next;
  logic [PORTS-1:0]        ahead [PORTS];

  assign turn_end     = (turn_cycle == 4'(SLOTS - 1));
  assign pointer_next = (pointer == POINTER_BITS'(PORTS - 1)) ? '0 : pointer + 1'b1;

  function automatic int rank(input int port, input int first);
    return (port - first + PORTS) % PORTS;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn_cycle <= '0;
      pointer    <= '0;
      for (int q = 0; q < PORTS; q++) begin
        for (int p = 0; p < PORTS; p++) begin
          ahead[q][p] <= (q < p);
        end
      end
    end else begin
      turn_cycle <= turn_end ? 4'd0 : turn_cycle + 4'd1;
      if (turn_end) begin
        pointer <= pointer_next;
        for (int q = 0; q < PORTS; q++) begin
          for (int p = 0; p < PORTS; p++) begin
            ahead[q][p] <= rank(q, int'(pointer_next)) < rank(p, int'(pointer_next));
          end
        end
      end
    end
  end

  // Re-issued probes beat fresh ones, then the rotation decides.
  logic [PORTS-1:0] beats [SLICES][PORTS];

  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int q = 0; q < PORTS; q++) begin
        for (int p = 0; p < PORTS; p++) begin
          beats[slice][q][p] = (q != p)
                            && ((request_in[slice][q].replay && !request_in[slice][p].replay)
                             || (request_in[slice][q].replay == request_in[slice][p].replay && ahead[q][p]));
        end
      end
    end
  end

  // ARBITRATION PER BANK
  logic [PORTS-1:0] request [BANKS];
  logic [PORTS-1:0] winner [BANKS];
  logic [7:0]       winner_address [BANKS];
  logic [BANKS-1:0] probed;
  logic [BANKS-1:0] write_here;
  logic [BANKS-1:0] centre_here;
  logic             centre_grant;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int p = 0; p < PORTS; p++) begin
        request[b][p] = request_in[bank_slice(b)][p].valid && request_in[bank_slice(b)][p].bank[b];
      end
      probed[b] = |request[b];
      winner_address[b] = '0;
      for (int p = 0; p < PORTS; p++) begin
        winner[b][p] = request[b][p];
        for (int q = 0; q < PORTS; q++) begin
          if (request[b][q] && beats[bank_slice(b)][q][p]) begin
            winner[b][p] = 1'b0;
          end
        end
        winner_address[b] = winner_address[b] | (winner[b][p] ? request_in[bank_slice(b)][p].address : 8'd0);
      end
    end
  end

  // WINDOW ACCESSES
  // The dispatcher posts a centre read for one cycle, and it is held here
  // until its bank takes it. The window holds its write until the grant, and
  // always drops it for a cycle before the next.
  logic [BANKS-1:0] centre_wants;
  logic [BANKS-1:0] centre_pending;
  logic [3:0]       write_wait;       // cycles since the write was posted, up to 9
  logic [3:0]       centre_wait;      // cycles since the centre read was posted, up to 9
  logic [BANKS-1:0] write_forced;
  logic [BANKS-1:0] centre_forced;
  logic [BANKS-1:0] forced;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      centre_wants[b] = (centre_valid && (centre_bank == 4'(b))) || centre_pending[b];
    end
  end

  assign forced = write_forced | centre_forced;

  // An access that has waited a whole turn takes its bank in the next cycle
  // ahead of every probe, since probes can hold a bank in every cycle. The
  // probes it displaces lose and are re-issued. Each bank's flag is set from
  // that bank's own grant, so it never waits for the other slices. A forced
  // write goes before a forced centre read of the same bank, which then
  // waits a cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      centre_pending <= '0;
      write_wait     <= '0;
      centre_wait    <= '0;
      write_forced   <= '0;
      centre_forced  <= '0;
    end else begin
      if (!write_valid) begin
        write_wait <= '0;
      end else if (write_wait != 4'(SLOTS - 1)) begin
        write_wait <= write_wait + 4'd1;
      end

      if (centre_valid) begin
        centre_wait <= 4'd1;
      end else if (centre_wait != 4'(SLOTS - 1)) begin
        centre_wait <= centre_wait + 4'd1;
      end

      for (int b = 0; b < BANKS; b++) begin
        centre_pending[b] <= centre_wants[b] && !centre_here[b];
        write_forced[b]   <= write_valid && (write_bank == 4'(b)) && !write_here[b]
                          && (write_wait == 4'(SLOTS - 1));
        centre_forced[b]  <= centre_pending[b] && !centre_here[b]
                          && (centre_wait == 4'(SLOTS - 1));
      end
    end
  end

  // Otherwise a write takes a bank only when no probe wants it, and a centre
  // read only when neither a probe nor the write wants it.
  always_comb begin
    write_grant  = 1'b0;
    centre_grant = 1'b0;
    for (int b = 0; b < BANKS; b++) begin
      write_here[b] = write_forced[b]
                   || (write_valid && (write_bank == 4'(b)) && !probed[b] && !centre_forced[b]);
      write_grant   = write_grant || write_here[b];
    end
    for (int b = 0; b < BANKS; b++) begin
      centre_here[b] = (centre_forced[b] && !write_forced[b])
                    || (centre_wants[b] && !probed[b] && !write_here[b]);
      centre_grant   = centre_grant || centre_here[b];
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_ce[b] = probed[b] || write_here[b] || centre_here[b];
      bank_we[b] = write_here[b];
      if (probed[b] && !forced[b]) begin
        bank_address[b] = winner_address[b];
      end else if (write_here[b]) begin
        bank_address[b] = write_address;
      end else begin
        bank_address[b] = centre_address;
      end
    end
  end

  // GRANTS TRAVEL WITH THE READ
  // Sharing is decided in the bank's read cycle from registered winner
  // addresses, to keep the compare off the bank's address path.
  logic [PORTS-1:0]            requested_q;
  logic [PORTS-1:0][7:0]       address_q;
  logic [7:0]                  winner_address_q [BANKS];
  logic [PORTS-1:0][BANKS-1:0] bank_select;
  logic [PORTS-1:0][7:0]       pixel_select [SLICES];
  logic [PORTS-1:0]            served;
  logic [PORTS-1:0]            served_q;
  logic [PORTS-1:0]            lost_q;
  logic [3:0]                  lost_count;
  logic [BANKS-1:0]            centre_here_q;

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      winner_address_q[b] <= winner_address[b];
    end
    for (int p = 0; p < PORTS; p++) begin
      address_q[p] <= request_in[0][p].address;
      for (int b = 0; b < BANKS; b++) begin
        bank_select[p][b] <= request[b][p] && !forced[b];
      end
    end
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int p = 0; p < PORTS; p++) begin
        for (int pixel = 0; pixel < 8; pixel++) begin
          pixel_select[slice][p][pixel] <= (request_in[slice][p].pixel == 3'(pixel));
        end
      end
    end
  end

  // A probe on a bank that a window access took has no bank select, so it
  // is never served and its slot never loads the access's data.
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      logic [7:0] shared;
      shared = '0;
      for (int b = 0; b < BANKS; b++) begin
        if (bank_select[p][b]) begin
          shared = shared | winner_address_q[b];
        end
      end
      served[p] = requested_q[p] && (bank_select[p] != '0) && (address_q[p] == shared);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      requested_q   <= '0;
      served_q      <= '0;
      lost_q        <= '0;
      centre_here_q <= '0;
      conflicts     <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        requested_q[p] <= request_in[0][p].valid;
      end
      served_q      <= served;
      lost_q        <= requested_q & ~served;
      centre_here_q <= centre_here;
      conflicts     <= lost_count;
    end
  end

  always_comb begin
    lost_count = '0;
    for (int p = 0; p < PORTS; p++) begin
      lost_count = lost_count + 4'(lost_q[p]);
    end
  end

  // RETURN SELECTS
  // Each port gets one select flop for every bank and pixel, so the return
  // multiplexer is a flat and-or tree whose selects drive 16 loads each. The
  // centre select is copied for each quarter of the word for the same reason.
  logic [PORTS-1:0][SOURCES-1:0]     source_select;
  logic [QUARTERS-1:0][BANKS-1:0]    centre_select;
  logic                              centre_return;

  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      for (int b = 0; b < BANKS; b++) begin
        for (int pixel = 0; pixel < 8; pixel++) begin
          source_select[p][8 * b + pixel] <= bank_select[p][b] && pixel_select[bank_slice(b)][p][pixel];
        end
      end
    end
    for (int quarter = 0; quarter < QUARTERS; quarter++) begin
      centre_select[quarter] <= centre_here_q;
    end
    if (!rst_n) begin
      centre_return <= 1'b0;
    end else begin
      centre_return <= |centre_here_q;
    end
  end

  // RETURN MULTIPLEXERS
  // Each slice gathers its own banks' depths and registers them in its
  // channel; the four slices are joined on the way to the lanes.
  logic [PORTS-1:0][15:0] slice_depth [SLICES];
  logic [PORTS-1:0][15:0] slice_depth_q [SLICES];
  logic [127:0]           slice_centre [SLICES];
  logic [127:0]           slice_centre_q [SLICES];

  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      slice_depth[slice]  = '0;
      slice_centre[slice] = '0;
    end
    for (int b = 0; b < BANKS; b++) begin
      for (int p = 0; p < PORTS; p++) begin
        for (int pixel = 0; pixel < 8; pixel++) begin
          slice_depth[bank_slice(b)][p] = slice_depth[bank_slice(b)][p]
                                        | (bank_q[b][16 * pixel +: 16] & {16{source_select[p][8 * b + pixel]}});
        end
      end
      for (int quarter = 0; quarter < QUARTERS; quarter++) begin
        slice_centre[bank_slice(b)][32 * quarter +: 32] = slice_centre[bank_slice(b)][32 * quarter +: 32]
                                                        | (bank_q[b][32 * quarter +: 32] & {32{centre_select[quarter][b]}});
      end
    end
  end

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    fve_gated_register #(
      .WIDTH (128)
    ) u_centre_word (
      .clk         (clk),
      .enable      (centre_return),
      .test_enable (scan_en),
      .d           (slice_centre[slice]),
      .q           (slice_centre_q[slice])
    );
  end

  always_ff @(posedge clk) begin
    slice_depth_q <= slice_depth;
    if (!rst_n) begin
      probe_served  <= '0;
      centre_served <= 1'b0;
    end else begin
      probe_served  <= served_q;
      centre_served <= centre_return;
    end
  end

  always_comb begin
    probe_depth = '0;
    centre_word = '0;
    for (int slice = 0; slice < SLICES; slice++) begin
      probe_depth = probe_depth | slice_depth_q[slice];
      centre_word = centre_word | slice_centre_q[slice];
    end
  end

  // CHECKS
  // Checks start one cycle after the first reset has acted, since a random
  // start state breaks them before it. The flags and the two ages below are
  // read by nothing else, so synthesis removes them.
  logic       reset_seen;
  logic       checking;
  logic [4:0] write_age;     // cycles the pending write has waited
  logic [4:0] centre_age;    // cycles the pending centre read has waited

  initial reset_seen = 1'b0;
  initial checking = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    checking <= reset_seen;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !write_valid || write_grant) begin
      write_age <= '0;
    end else if (write_age != 5'd31) begin
      write_age <= write_age + 5'd1;
    end
    if (!rst_n || (centre_wants == '0) || centre_grant) begin
      centre_age <= '0;
    end else if (centre_age != 5'd31) begin
      centre_age <= centre_age + 5'd1;
    end
  end

  // A write waits at most a turn. A centre read can wait one cycle more,
  // behind a forced write of the same bank.
  a_write_wait    : assert property (@(posedge clk) disable iff (!checking || rst_n !== 1'b1)
    write_age <= 5'(SLOTS));
  a_centre_wait   : assert property (@(posedge clk) disable iff (!checking || rst_n !== 1'b1)
    centre_age <= 5'(SLOTS + 1));
  a_centre_single : assert property (@(posedge clk) disable iff (!checking || rst_n !== 1'b1)
    centre_valid |-> (centre_pending == '0));
  a_centre_steady : assert property (@(posedge clk) disable iff (!checking || rst_n !== 1'b1)
    (centre_pending != '0) |-> (centre_bank == $past(centre_bank)) && (centre_address == $past(centre_address)));
  a_write_gap     : assert property (@(posedge clk) disable iff (!checking || rst_n !== 1'b1)
    write_grant |=> !write_valid);

endmodule
