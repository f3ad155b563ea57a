// Vote aggregation: the 64 strongest votes of each joint in two halves of vote banks.
module fve_vote_agg (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [3:0]   queue_valid,
  input  logic [243:0] queue_data,
  output logic [3:0]   queue_ready,
  input  logic         queues_empty,
  input  logic         frame_end_valid,
  input  logic         frame_end_flush,
  output logic         frame_end_ready,
  output logic [15:0]  joint_full,
  output logic [943:0] joint_min_key,
  output logic [3:0]   replacement_pulse,
  input  logic         meanshift_busy,
  output logic         meanshift_start,
  output logic [111:0] read_count,
  input  logic [3:0]   read_enable,
  input  logic [31:0]  read_address,
  output logic [235:0] read_data,
  output logic         vote_idle
);

  // HALVES
  // Banks 0 to 3 form half 0 and banks 4 to 7 half 1; fill_half names the half
  // that takes votes, and mean-shift reads the other.
  logic        fill_half;
  logic        swap;
  logic        discard;
  logic [3:0]  update_idle;
  logic        all_idle;

  assign all_idle        = update_idle == 4'hF;
  assign frame_end_ready = frame_end_valid && queues_empty && all_idle && (frame_end_flush || !meanshift_busy);
  assign swap            = frame_end_ready && !frame_end_flush;
  assign discard         = frame_end_ready;

  // BANK UPDATE ENGINES
  logic        update_ce [4];
  logic        update_we [4];
  logic [7:0]  update_addr [4];
  logic [63:0] update_wdata [4];
  logic [58:0] update_rdata [4];
  logic [27:0] fill_count [4];
  logic [3:0]  bank_full [4];
  logic [235:0] bank_min_key [4];
  logic [63:0] sram_rdata [8];

  for (genvar bank = 0; bank < 4; bank++) begin : update
    assign update_rdata[bank] = fill_half ? sram_rdata[4+bank][58:0] : sram_rdata[bank][58:0];

    fve_vote_update u_update (
      .clk               (clk),
      .rst_n             (rst_n),
      .vote_valid        (queue_valid[bank]),
      .vote_data         (queue_data[61*bank +: 61]),
      .vote_ready        (queue_ready[bank]),
      .clear             (discard),
      .sram_ce           (update_ce[bank]),
      .sram_we           (update_we[bank]),
      .sram_addr         (update_addr[bank]),
      .sram_wdata        (update_wdata[bank]),
      .sram_rdata        (update_rdata[bank]),
      .fill_count        (fill_count[bank]),
      .joint_full        (bank_full[bank]),
      .joint_min_key     (bank_min_key[bank]),
      .replacement_pulse (replacement_pulse[bank]),
      .update_idle       (update_idle[bank])
    );
  end

  // Joint j lives in bank j mod 4 as local joint j div 4.
  always_comb begin
    for (int joint = 0; joint < 16; joint++) begin
      joint_full[joint]             = bank_full[joint % 4][joint / 4];
      joint_min_key[59*joint +: 59] = bank_min_key[joint % 4][59*(joint / 4) +: 59];
    end
  end

  // VOTE BANKS
  logic        sram_ce [8];
  logic        sram_we [8];
  logic [7:0]  sram_addr [8];

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      sram_ce[bank]     = fill_half ? read_enable[bank] : update_ce[bank];
      sram_we[bank]     = fill_half ? 1'b0 : update_we[bank];
      sram_addr[bank]   = fill_half ? read_address[8*bank +: 8] : update_addr[bank];
      sram_ce[4+bank]   = fill_half ? update_ce[bank] : read_enable[bank];
      sram_we[4+bank]   = fill_half ? update_we[bank] : 1'b0;
      sram_addr[4+bank] = fill_half ? update_addr[bank] : read_address[8*bank +: 8];
    end
  end

  fve_sram_256x64 u_vote_bank0 (
    .clk   (clk),
    .ce    (sram_ce[0]),
    .we    (sram_we[0]),
    .addr  (sram_addr[0]),
    .wdata (update_wdata[0]),
    .rdata (sram_rdata[0])
  );

  fve_sram_256x64 u_vote_bank1 (
    .clk   (clk),
    .ce    (sram_ce[1]),
    .we    (sram_we[1]),
    .addr  (sram_addr[1]),
    .wdata (update_wdata[1]),
    .rdata (sram_rdata[1])
  );

  fve_sram_256x64 u_vote_bank2 (
    .clk   (clk),
    .ce    (sram_ce[2]),
    .we    (sram_we[2]),
    .addr  (sram_addr[2]),
    .wdata (update_wdata[2]),
    .rdata (sram_rdata[2])
  );

  fve_sram_256x64 u_vote_bank3 (
    .clk   (clk),
    .ce    (sram_ce[3]),
    .we    (sram_we[3]),
    .addr  (sram_addr[3]),
    .wdata (update_wdata[3]),
    .rdata (sram_rdata[3])
  );

  fve_sram_256x64 u_vote_bank4 (
    .clk   (clk),
    .ce    (sram_ce[4]),
    .we    (sram_we[4]),
    .addr  (sram_addr[4]),
    .wdata (update_wdata[0]),
    .rdata (sram_rdata[4])
  );

  fve_sram_256x64 u_vote_bank5 (
    .clk   (clk),
    .ce    (sram_ce[5]),
    .we    (sram_we[5]),
    .addr  (sram_addr[5]),
    .wdata (update_wdata[1]),
    .rdata (sram_rdata[5])
  );

  fve_sram_256x64 u_vote_bank6 (
    .clk   (clk),
    .ce    (sram_ce[6]),
    .we    (sram_we[6]),
    .addr  (sram_addr[6]),
    .wdata (update_wdata[2]),
    .rdata (sram_rdata[6])
  );

  fve_sram_256x64 u_vote_bank7 (
    .clk   (clk),
    .ce    (sram_ce[7]),
    .we    (sram_we[7]),
    .addr  (sram_addr[7]),
    .wdata (update_wdata[3]),
    .rdata (sram_rdata[7])
  );

  // MEAN-SHIFT READ PORT
  // Read data is registered next to the banks every cycle and is valid two
  // cycles after read_enable; mean-shift reads it only then.
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      read_data[59*bank +: 59] <= fill_half ? sram_rdata[bank][58:0] : sram_rdata[4+bank][58:0];
    end
  end

  // SWAP
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_half       <= 1'b0;
      meanshift_start <= 1'b0;
      read_count      <= '0;
    end else begin
      meanshift_start <= swap;
      if (swap) begin
        fill_half <= !fill_half;
        for (int joint = 0; joint < 16; joint++) begin
          read_count[7*joint +: 7] <= fill_count[joint % 4][7*(joint / 4) +: 7];
        end
      end
    end
  end

  assign vote_idle = all_idle;

  // ASSERTIONS
  // Checks start one cycle after the first reset has acted, since a random
  // start state breaks them before it. Nothing else reads these two flags, so
  // synthesis removes them.
  logic reset_seen;
  logic checking;

  initial reset_seen = 1'b0;
  initial checking = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    checking <= reset_seen;
  end

  a_no_read_while_filling : assert property (@(posedge clk) disable iff (!checking || rst_n !== 1'b1) (read_enable != 4'd0) |-> !swap);

endmodule
