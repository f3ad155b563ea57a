// Tree lane that walks ten pixels at once, one node test a cycle.
module fve_lane
  import fve_engine_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [15:0]      background,

  // pixels from the dispatcher
  input  logic             pixel_push,
  input  pixel_t           pixel_in,
  output logic             pixel_room,

  // probe ports, requests leave after cycle 3 and depths return in cycle 8
  output probe_t [1:0]     probe,
  input  logic [1:0]       probe_served,
  input  logic [1:0][15:0] probe_depth,

  // leaves to the transmitter
  output logic             vote_valid,
  output leaf_t            vote_leaf,
  output point_t           vote_point,
  input  logic [1:0]       vote_release,    // one pulse per vote queue entry freed

  // model load
  input  logic             load_valid,      // one SRAM beat, for every lane
  input  logic [1:0]       load_quarter,
  input  logic [31:0]      load_data,
  input  logic             node_write,
  input  logic             leaf_write,
  input  logic [7:0]       load_address,

  // oldest line still probed, relative to the retire line
  input  logic [5:0]       retire_line,
  output logic             pending,
  output logic [5:0]       pending_distance,
  output logic             busy
);

  typedef struct packed {
    logic             walking;   // a pixel is testing nodes
    logic             waiting;   // the walk ended, the leaf waits for vote queue room
    logic             fresh;     // took a new pixel, whose record is in fresh_pixel until stage 1
    logic             replay;    // a probe of this test is still owed
    logic [3:0]       level;
    logic [7:0]       pair;
    logic             side;
    logic [1:0]       done;
    logic [1:0][15:0] value;
    pixel_t           pixel;
  } slot_t;

  typedef struct packed {
    logic               right_leaf;
    logic               left_leaf;
    logic [7:0]         child;
    logic signed [13:0] threshold;
  } test_t;

  // LOCAL COPIES
  // Each lane keeps registered copies beside its logic, since these values
  // change only while nothing reads them: loads wait for an idle engine, and
  // the retire line moves at the end of phase 5 while the rings are sampled
  // in phase 0. The background crosses the engine in two steps.
  logic [15:0] background_passing;
  logic [15:0] background_local;
  logic [5:0]  retire_local;

  always_ff @(posedge clk) begin
    background_passing <= background;
    background_local   <= background_passing;
    if (!rst_n) begin
      retire_local <= '0;
    end else begin
      retire_local <= retire_line;
    end
  end

  // MODEL LOAD STAGING
  // Every lane stages every SRAM beat, so each holds the engine's staging word.
  logic [127:0] load_word;
  logic         node_write_q;
  logic         leaf_write_q;
  logic [7:0]   load_address_q;

  for (genvar part = 0; part < 4; part++) begin : g_quarter
    fve_gated_register #(
      .WIDTH (32)
    ) u_quarter (
      .clk         (clk),
      .enable      (load_valid && load_quarter == 2'(part)),
      .test_enable (scan_en),
      .d           (load_data),
      .q           (load_word[32 * part +: 32])
    );
  end

  always_ff @(posedge clk) begin
    load_address_q <= load_address;
    if (!rst_n) begin
      node_write_q <= 1'b0;
      leaf_write_q <= 1'b0;
    end else begin
      node_write_q <= node_write;
      leaf_write_q <= leaf_write;
    end
  end

  // PIXEL QUEUE
  pixel_t     queue [PIXEL_QUEUE_DEPTH];
  logic [1:0] queue_read;
  logic [1:0] queue_write;
  logic [2:0] queue_count;
  logic       queue_pop;
  pixel_t     queue_head;

  for (genvar entry = 0; entry < PIXEL_QUEUE_DEPTH; entry++) begin : g_queue
    fve_gated_register #(
      .WIDTH ($bits(pixel_t))
    ) u_entry (
      .clk         (clk),
      .enable      (pixel_push && queue_write == 2'(entry)),
      .test_enable (scan_en),
      .d           (pixel_in),
      .q           (queue[entry])
    );
  end

  assign queue_head = queue[queue_read];
  assign pixel_room = (queue_count != 3'(PIXEL_QUEUE_DEPTH));

  // A slot that takes a pixel in stage 9 gets its record from this register
  // in stage 0, so the late decision steers one flag and not the record.
  pixel_t fresh_pixel;

  fve_gated_register #(
    .WIDTH ($bits(pixel_t))
  ) u_fresh (
    .clk         (clk),
    .enable      (queue_pop),
    .test_enable (scan_en),
    .d           (queue_head),
    .q           (fresh_pixel)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_read  <= '0;
      queue_write <= '0;
      queue_count <= '0;
    end else begin
      if (pixel_push) begin
        queue_write <= queue_write + 2'd1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 2'd1;
      end
      queue_count <= queue_count + 3'(pixel_push) - 3'(queue_pop);
    end
  end

  // RING OF SLOT STATES
  // ring[k] holds the slot that is in cycle k of its turn.
  slot_t ring [SLOTS];
  slot_t slot_next;
  slot_t slot_tested;

  // NODE READ
  // The SRAM address does not wait for the test result: a continuing walk
  // reads its child pair, a replay its own pair. The root node is held in a
  // register, so a new pixel needs no read and the result only steers flops.
  logic         node_ce;
  logic [7:0]   node_address;
  logic [127:0] node_q;
  logic         complete;
  test_t        stage_test [1:9];

  assign complete     = &ring[9].done;
  assign node_ce      = ring[9].walking || node_write_q;
  assign node_address = node_write_q ? load_address_q
                      : complete ? stage_test[9].child
                      : ring[9].pair;

  fve_sram_256x128 u_node_ram (
    .clk   (clk),
    .ce    (node_ce),
    .we    (node_write_q),
    .addr  (node_address),
    .wdata (load_word),
    .rdata (node_q)
  );

  // The root is the left node of pair 0; it is written with that pair and
  // kept over a reset, as the SRAM is.
  node_t root;

  always_ff @(posedge clk) begin
    if (node_write_q && load_address_q == 8'd0) begin
      root <= node_t'(load_word[63:0]);
    end
  end

  // STAGE 0: node picked, offsets Booth-encoded, partial products chosen
  // Five radix-4 digits of each offset select multiples of the reciprocal.
  // The three low rows are already reduced to two by a carry-save level, so
  // stage 1 adds four rows.
  localparam int ROWS = 5;

  typedef logic [17:0] row_t;   // +-2 x recip, inverted when negative
  typedef logic [26:0] wide_t;  // a row in place, sign-extended

  // A negative row is the inverted multiple, so it owes a +1 at its lowest
  // bit. Row d+1 starts two bits above row d, so the +1 of row d rides in
  // row d+1's empty low bits; only the top row's +1 stays apart.
  function automatic wide_t row_in_place(input row_t row, input int digit, input logic owed);
    wide_t placed;
    placed = wide_t'({{9{row[17]}}, row}) << (2 * digit);
    if (digit > 0) begin
      placed[2 * digit - 2] = owed;
    end
    return placed;
  endfunction

  typedef struct packed {
    wide_t sum;
    wide_t carry;
  } saved_t;

  function automatic saved_t carry_save(input wide_t first, input wide_t second, input wide_t third);
    saved_t saved;
    saved.sum   = first ^ second ^ third;
    saved.carry = ((first & second) | (first & third) | (second & third)) << 1;
    return saved;
  endfunction

  function automatic logic [ROWS-1:0] row_negative(input logic signed [9:0] offset);
    logic [10:0]     bits;
    logic [2:0]      group;
    logic [ROWS-1:0] negative;
    bits = {offset, 1'b0};
    for (int digit = 0; digit < ROWS; digit++) begin
      group = bits[2 * digit +: 3];
      negative[digit] = group[2] && (group != 3'b111);
    end
    return negative;
  endfunction

  function automatic row_t [ROWS-1:0] partial_rows(input logic signed [9:0] offset, input logic [15:0] recip);
    logic [10:0]     bits;
    logic [2:0]      group;
    row_t [ROWS-1:0] rows;
    bits = {offset, 1'b0};
    for (int digit = 0; digit < ROWS; digit++) begin
      group = bits[2 * digit +: 3];
      case (group)
        3'b001, 3'b010, 3'b101, 3'b110: rows[digit] = {2'b00, recip};
        3'b011, 3'b100:                 rows[digit] = {1'b0, recip, 1'b0};
        default:                        rows[digit] = '0;
      endcase
      if (group[2] && group != 3'b111) begin
        rows[digit] = ~rows[digit];
      end
    end
    return rows;
  endfunction

  node_t                 node_picked;
  test_t                 node_test;
  saved_t                stage1_low [4];        // ux, uy, vx, vy: rows 0 to 2
  wide_t [1:0]           stage1_high [4];       // rows 3 and 4
  logic                  stage1_top_owed [4];   // the +1 of row 4
  row_t [ROWS-1:0]       rows [4];
  logic [ROWS-1:0]       negative [4];

  // The reciprocal feeds forty row selects, so stage 0 takes it from four
  // registered copies, one for each offset.
  logic [3:0][15:0] recip_kept;
  logic [3:0][15:0] recip;
  pixel_t           pixel_now;

  always_ff @(posedge clk) begin
    for (int offset = 0; offset < 4; offset++) begin
      recip_kept[offset] <= ring[9].pixel.recip;
    end
  end

  always_comb begin
    for (int offset = 0; offset < 4; offset++) begin
      recip[offset] = ring[0].fresh ? fresh_pixel.recip : recip_kept[offset];
    end
  end

  assign pixel_now = ring[0].fresh ? fresh_pixel : ring[0].pixel;

  always_comb begin
    if (ring[0].level == 4'd0) begin
      node_picked = root;
    end else if (ring[0].side) begin
      node_picked = node_t'(node_q[127:64]);
    end else begin
      node_picked = node_t'(node_q[63:0]);
    end
    rows[0]     = partial_rows(node_picked.ux, recip[0]);
    rows[1]     = partial_rows(node_picked.uy, recip[1]);
    rows[2]     = partial_rows(node_picked.vx, recip[2]);
    rows[3]     = partial_rows(node_picked.vy, recip[3]);
    negative[0] = row_negative(node_picked.ux);
    negative[1] = row_negative(node_picked.uy);
    negative[2] = row_negative(node_picked.vx);
    negative[3] = row_negative(node_picked.vy);
  end

  assign node_test.right_leaf = node_picked.right_leaf;
  assign node_test.left_leaf  = node_picked.left_leaf;
  assign node_test.child      = node_picked.child;
  assign node_test.threshold  = node_picked.threshold;

  always_ff @(posedge clk) begin
    for (int offset = 0; offset < 4; offset++) begin
      stage1_low[offset]      <= carry_save(row_in_place(rows[offset][0], 0, 1'b0),
                                            row_in_place(rows[offset][1], 1, negative[offset][0]),
                                            row_in_place(rows[offset][2], 2, negative[offset][1]));
      stage1_high[offset][0]  <= row_in_place(rows[offset][3], 3, negative[offset][2]);
      stage1_high[offset][1]  <= row_in_place(rows[offset][4], 4, negative[offset][3]);
      stage1_top_owed[offset] <= negative[offset][4];
    end
  end

  // STAGE 1: offsets scaled by the reciprocal
  // floor(offset x recip / 2^16) as the sum of the remaining rows
  function automatic logic signed [9:0] scale_offset(input saved_t low, input wide_t [1:0] high, input logic top_owed);
    /* verilator lint_off UNUSEDSIGNAL */
    wide_t sum;   // the floor drops the low 16 bits
    /* verilator lint_on UNUSEDSIGNAL */
    sum = low.sum + low.carry + high[0] + high[1] + (wide_t'(top_owed) << 8);
    return sum[25:16];
  endfunction

  logic signed [9:0] stage2_offset [4];   // ux, uy, vx, vy

  always_ff @(posedge clk) begin
    for (int offset = 0; offset < 4; offset++) begin
      stage2_offset[offset] <= scale_offset(stage1_low[offset], stage1_high[offset], stage1_top_owed[offset]);
    end
  end

  // STAGE 2: clamp, probe column, line shift and frame bounds
  function automatic logic signed [6:0] clamp_offset(input logic signed [9:0] scaled, input logic vertical);
    logic signed [9:0] limit;
    limit = vertical ? 10'sd23 : 10'sd63;
    if (scaled > limit) begin
      return limit[6:0];
    end
    if (scaled < -limit) begin
      return 7'(-limit);
    end
    return scaled[6:0];
  endfunction

  logic [1:0]              stage3_oob;
  logic [1:0][8:0]         stage3_column;
  logic signed [1:0][6:0]  stage3_low;

  for (genvar side = 0; side < 2; side++) begin : g_position
    logic signed [6:0]  shift_x;
    logic signed [6:0]  shift_y;
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [10:0] column;   // bit 9 only matters past the frame width, caught by the right bound
    /* verilator lint_on UNUSEDSIGNAL */
    logic               outside;

    assign shift_x = clamp_offset(stage2_offset[2 * side], 1'b0);
    assign shift_y = clamp_offset(stage2_offset[2 * side + 1], 1'b1);
    assign column  = $signed({2'b00, ring[2].pixel.x}) + 11'(shift_x);
    assign outside = column[10]
                  || (shift_x > ring[2].pixel.right)
                  || (shift_y < -$signed({2'b00, ring[2].pixel.up}))
                  || (shift_y > $signed({2'b00, ring[2].pixel.down}));

    always_ff @(posedge clk) begin
      stage3_oob[side]    <= outside;
      stage3_column[side] <= column[8:0];
      stage3_low[side]    <= $signed({3'b000, ring[2].pixel.low}) + shift_y;
    end
  end

  // STAGE 3: bank and address
  probe_t [1:0] probe_formed;

  for (genvar side = 0; side < 2; side++) begin : g_probe
    logic [5:0] word;
    logic [1:0] block;

    assign word  = stage3_column[side][8:3];
    assign block = ring[3].pixel.block + 2'(shifted_blocks(stage3_low[side]));

    assign probe_formed[side].valid   = ring[3].walking && !ring[3].done[side] && !stage3_oob[side];
    assign probe_formed[side].replay  = ring[3].replay;
    assign probe_formed[side].bank    = bank_rotate(shifted_remainder(stage3_low[side]), word_steps(word));
    assign probe_formed[side].address = {block, word};
    assign probe_formed[side].pixel   = stage3_column[side][2:0];
  end

  always_ff @(posedge clk) begin
    probe <= probe_formed;
    if (!rst_n) begin
      probe[0].valid <= 1'b0;
      probe[1].valid <= 1'b0;
    end
  end

  // STAGES 4 TO 7: crossbar transit, bank read, return
  logic [1:0] stage_oob [4:8];

  always_ff @(posedge clk) begin
    stage_test[1] <= node_test;
    for (int stage = 2; stage <= 9; stage++) begin
      stage_test[stage] <= stage_test[stage - 1];
    end
    stage_oob[4] <= stage3_oob;
    for (int stage = 5; stage <= 8; stage++) begin
      stage_oob[stage] <= stage_oob[stage - 1];
    end
  end

  // STAGE 8: returned depths, background for frame edges and invalid pixels, test
  always_comb begin
    slot_tested = ring[8];
    for (int side = 0; side < 2; side++) begin
      if (!ring[8].done[side]) begin
        if (stage_oob[8][side]) begin
          slot_tested.done[side]  = 1'b1;
          slot_tested.value[side] = background_local;
        end else if (probe_served[side]) begin
          slot_tested.done[side]  = 1'b1;
          slot_tested.value[side] = (probe_depth[side] == 16'd0) ? background_local : probe_depth[side];
        end
      end
    end
  end

  // Test of the merged depths, registered for stage 9
  logic signed [17:0] difference;
  logic               result;

  assign difference = $signed({2'b00, slot_tested.value[0]}) - $signed({2'b00, slot_tested.value[1]});

  always_ff @(posedge clk) begin
    result <= (difference >= 18'(stage_test[8].threshold));
  end

  // STAGE 9: next node, leaf, replay or a new pixel
  logic [2:0] vote_room;
  logic       vote_emit;
  logic [7:0] leaf_pair;
  logic       leaf_side;
  logic       walk_ends;

  assign walk_ends = (result ? stage_test[9].right_leaf : stage_test[9].left_leaf)
                  || (ring[9].level == 4'd11);

  always_comb begin
    slot_next = ring[9];
    vote_emit = 1'b0;
    leaf_pair = stage_test[9].child;
    leaf_side = result;
    queue_pop = 1'b0;

    slot_next.fresh = 1'b0;

    if (ring[9].walking) begin
      if (!complete) begin
        slot_next.replay = 1'b1;
      end else if (walk_ends) begin
        slot_next.walking = 1'b0;
        slot_next.pair    = stage_test[9].child;
        slot_next.side    = result;
        if (vote_room != 3'd0) begin
          vote_emit = 1'b1;
        end else begin
          slot_next.waiting = 1'b1;
        end
      end else begin
        slot_next.pair   = stage_test[9].child;
        slot_next.side   = result;
        slot_next.level  = ring[9].level + 4'd1;
        slot_next.done   = 2'b00;
        slot_next.replay = 1'b0;
      end
    end else if (ring[9].waiting) begin
      leaf_pair = ring[9].pair;
      leaf_side = ring[9].side;
      if (vote_room != 3'd0) begin
        vote_emit         = 1'b1;
        slot_next.waiting = 1'b0;
      end
    end

    // A slot that hands its leaf over takes the next pixel in the same turn.
    if (!slot_next.walking && !slot_next.waiting && queue_count != 3'd0) begin
      queue_pop         = 1'b1;
      slot_next.walking = 1'b1;
      slot_next.fresh   = 1'b1;
      slot_next.replay  = 1'b0;
      slot_next.level   = 4'd0;
      slot_next.pair    = 8'd0;
      slot_next.side    = 1'b0;
      slot_next.done    = 2'b00;
    end
  end

  always_ff @(posedge clk) begin
    ring[0] <= slot_next;
    ring[1] <= ring[0];
    ring[1].fresh <= 1'b0;
    ring[1].pixel <= pixel_now;
    for (int stage = 2; stage < SLOTS; stage++) begin
      ring[stage] <= (stage == 9) ? slot_tested : ring[stage - 1];
    end
    if (!rst_n) begin
      for (int stage = 0; stage < SLOTS; stage++) begin
        ring[stage].walking <= 1'b0;
        ring[stage].waiting <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vote_room <= 3'(VOTE_QUEUE_DEPTH);
    end else begin
      vote_room <= vote_room - 3'(vote_emit) + 3'(vote_release[0]) + 3'(vote_release[1]);
    end
  end

  // LEAF READ
  logic         leaf_valid [2];
  logic [7:0]   leaf_address;
  logic         leaf_side_q;
  logic         leaf_pick;
  point_t       leaf_point [2];
  logic [127:0] leaf_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      leaf_valid[0] <= 1'b0;
      leaf_valid[1] <= 1'b0;
      vote_valid    <= 1'b0;
    end else begin
      leaf_valid[0] <= vote_emit;
      leaf_valid[1] <= leaf_valid[0];
      vote_valid    <= leaf_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    leaf_address  <= leaf_pair;
    leaf_side_q   <= leaf_side;
    leaf_point[0] <= ring[9].pixel.point;
    leaf_pick     <= leaf_side_q;
    leaf_point[1] <= leaf_point[0];
    vote_leaf     <= leaf_pick ? leaf_t'(leaf_q[127:64]) : leaf_t'(leaf_q[63:0]);
    vote_point    <= leaf_point[1];
  end

  fve_sram_256x128 u_leaf_ram (
    .clk   (clk),
    .ce    (leaf_valid[0] || leaf_write_q),
    .we    (leaf_write_q),
    .addr  (leaf_write_q ? load_address_q : leaf_address),
    .wdata (load_word),
    .rdata (leaf_q)
  );

  // OLDEST LINE IN FLIGHT
  // A free-running tree of three register stages. The dispatcher reads its
  // result three cycles after the cycle whose ring it wants, while the
  // retire line is steady.
  function automatic logic [6:0] older(input logic [6:0] first, input logic [6:0] second);
    if (!first[6]) begin
      return second;
    end
    if (!second[6]) begin
      return first;
    end
    return (first[5:0] <= second[5:0]) ? first : second;
  endfunction

  logic [6:0] age [SLOTS + 1];
  logic [6:0] age_q [SLOTS + 1];
  logic [6:0] age_group [3];

  always_comb begin
    age[0] = {ring[0].walking, line_distance(pixel_now.line, retire_local)};
    for (int stage = 1; stage < SLOTS; stage++) begin
      age[stage] = {ring[stage].walking, line_distance(ring[stage].pixel.line, retire_local)};
    end
    age[SLOTS] = {queue_count != 3'd0, line_distance(queue_head.line, retire_local)};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int index = 0; index <= SLOTS; index++) begin
        age_q[index] <= '0;
      end
      for (int index = 0; index < 3; index++) begin
        age_group[index] <= '0;
      end
      pending          <= 1'b0;
      pending_distance <= '0;
    end else begin
      for (int index = 0; index <= SLOTS; index++) begin
        age_q[index] <= age[index];
      end
      age_group[0] <= older(older(age_q[0], age_q[1]), older(age_q[2], age_q[3]));
      age_group[1] <= older(older(age_q[4], age_q[5]), older(age_q[6], age_q[7]));
      age_group[2] <= older(older(age_q[8], age_q[9]), age_q[10]);
      {pending, pending_distance} <= older(older(age_group[0], age_group[1]), age_group[2]);
    end
  end

  // ACTIVITY
  logic ring_active;

  always_comb begin
    ring_active = 1'b0;
    for (int stage = 0; stage < SLOTS; stage++) begin
      ring_active = ring_active || ring[stage].walking || ring[stage].waiting;
    end
  end

  assign busy = ring_active || leaf_valid[0] || leaf_valid[1] || vote_valid
             || (queue_count != 3'd0);

  // CHECKS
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

  a_pixel_room : assert property (@(posedge clk) disable iff (!checking || rst_n !== 1'b1)
    pixel_push |-> queue_count != 3'(PIXEL_QUEUE_DEPTH));
  a_vote_room  : assert property (@(posedge clk) disable iff (!checking || rst_n !== 1'b1)
    vote_room <= 3'(VOTE_QUEUE_DEPTH));
  // The copy of the background is two cycles late, which is safe only while
  // loads wait for an idle engine.
  a_copies     : assert property (@(posedge clk) disable iff (!checking || rst_n !== 1'b1)
    busy |-> background_local == background);

endmodule
