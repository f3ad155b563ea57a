// Crossbar from the lanes' probe ports to the twelve window banks.
module fve_xbar
  import fve_engine_pkg::*;
#(
  parameter int PORTS = 8
) (
  input  logic                        clk,
  input  logic                        rst_n,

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

  // ROTATING PRIORITY
  // ahead[q][p] is set when port q precedes port p this cycle. It is decoded
  // one cycle early so that arbitration only sees flops.
  logic [POINTER_BITS-1:0] pointer;
  logic [POINTER_BITS-1:0] pointer_next;
  logic [PORTS-1:0]        ahead [PORTS];

  assign pointer_next = (pointer == POINTER_BITS'(PORTS - 1)) ? '0 : pointer + 1'b1;

  function automatic int rank(input int port, input int first);
    return (port - first + PORTS) % PORTS;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= '0;
      for (int q = 0; q < PORTS; q++) begin
        for (int p = 0; p < PORTS; p++) begin
          ahead[q][p] <= (q < p);
        end
      end
    end else begin
      pointer <= pointer_next;
      for (int q = 0; q < PORTS; q++) begin
        for (int p = 0; p < PORTS; p++) begin
          ahead[q][p] <= rank(q, int'(pointer_next)) < rank(p, int'(pointer_next));
        end
      end
    end
  end

  // Re-issued probes beat fresh ones, then the rotation decides.
  logic [PORTS-1:0] beats [PORTS];

  always_comb begin
    for (int q = 0; q < PORTS; q++) begin
      for (int p = 0; p < PORTS; p++) begin
        beats[q][p] = (q != p)
                   && ((probe[q].replay && !probe[p].replay)
                    || (probe[q].replay == probe[p].replay && ahead[q][p]));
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
        request[b][p] = probe[p].valid && probe[p].bank[b];
      end
      probed[b] = |request[b];
      winner_address[b] = '0;
      for (int p = 0; p < PORTS; p++) begin
        winner[b][p] = request[b][p];
        for (int q = 0; q < PORTS; q++) begin
          if (request[b][q] && beats[q][p]) begin
            winner[b][p] = 1'b0;
          end
        end
        winner_address[b] = winner_address[b] | (winner[b][p] ? probe[p].address : 8'd0);
      end
    end
  end

  // A window write and a centre read take a bank only when no probe wants it.
  always_comb begin
    write_grant  = 1'b0;
    centre_grant = 1'b0;
    for (int b = 0; b < BANKS; b++) begin
      write_here[b] = write_valid && (write_bank == 4'(b)) && !probed[b];
      write_grant   = write_grant || write_here[b];
    end
    for (int b = 0; b < BANKS; b++) begin
      centre_here[b] = centre_valid && (centre_bank == 4'(b)) && !probed[b] && !write_here[b];
      centre_grant   = centre_grant || centre_here[b];
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_ce[b] = probed[b] || write_here[b] || centre_here[b];
      bank_we[b] = write_here[b];
      if (probed[b]) begin
        bank_address[b] = winner_address[b];
      end else if (write_here[b]) begin
        bank_address[b] = write_address;
      end else begin
        bank_address[b] = centre_address;
      end
    end
  end

  // GRANTS TRAVEL WITH THE READ
  // Sharing is decided in cycle 5 from registered winner addresses, to keep
  // the compare off the bank's address path.
  logic [PORTS-1:0]       requested_q;
  logic [PORTS-1:0][7:0]  address_q;
  logic [7:0]             winner_address_q [BANKS];
  logic [PORTS-1:0][7:0]  pixel_select;
  logic [PORTS-1:0]       served;
  logic [PORTS-1:0]       served_q;
  logic [PORTS-1:0]       lost_q;
  logic [3:0]             lost_count;
  logic [BANKS-1:0]       centre_here_q [5:6];
  logic [PORTS-1:0][BANKS-1:0] bank_select;

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      winner_address_q[b] <= winner_address[b];
    end
    for (int p = 0; p < PORTS; p++) begin
      address_q[p] <= probe[p].address;
      for (int b = 0; b < BANKS; b++) begin
        bank_select[p][b] <= request[b][p];
      end
      for (int pixel = 0; pixel < 8; pixel++) begin
        pixel_select[p][pixel] <= (probe[p].pixel == 3'(pixel));
      end
    end
  end

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      logic [7:0] shared;
      shared = '0;
      for (int b = 0; b < BANKS; b++) begin
        if (bank_select[p][b]) begin
          shared = shared | winner_address_q[b];
        end
      end
      served[p] = requested_q[p] && (address_q[p] == shared);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      requested_q      <= '0;
      served_q         <= '0;
      lost_q           <= '0;
      centre_here_q[5] <= '0;
      centre_here_q[6] <= '0;
      conflicts        <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        requested_q[p] <= probe[p].valid;
      end
      served_q         <= served;
      lost_q           <= requested_q & ~served;
      centre_here_q[5] <= centre_here;
      centre_here_q[6] <= centre_here_q[5];
      conflicts        <= lost_count;
    end
  end

  always_comb begin
    lost_count = '0;
    for (int p = 0; p < PORTS; p++) begin
      lost_count = lost_count + 4'(lost_q[p]);
    end
  end

  // RETURN TO THE LANES AND THE DISPATCHER
  // Bank and pixel selects are one-hot flops, so the return multiplexers are
  // plain and-or trees.
  logic [PORTS-1:0][BANKS-1:0] bank_select_q;
  logic [PORTS-1:0][7:0]       pixel_select_q;

  always_ff @(posedge clk) begin
    bank_select_q  <= bank_select;
    pixel_select_q <= pixel_select;
  end

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      logic [127:0] word;
      logic [15:0]  depth;
      word  = '0;
      depth = '0;
      for (int b = 0; b < BANKS; b++) begin
        word = word | (bank_q[b] & {128{bank_select_q[p][b]}});
      end
      for (int pixel = 0; pixel < 8; pixel++) begin
        depth = depth | (word[16 * pixel +: 16] & {16{pixel_select_q[p][pixel]}});
      end
      probe_served[p] = served_q[p];
      probe_depth[p]  = depth;
    end
    centre_served = |centre_here_q[6];
    centre_word   = '0;
    for (int b = 0; b < BANKS; b++) begin
      centre_word = centre_word | (bank_q[b] & {128{centre_here_q[6][b]}});
    end
  end

endmodule
