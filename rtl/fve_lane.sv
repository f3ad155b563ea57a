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

  // probe ports, requests in cycle 4 and depths back in cycle 6
  output probe_t [1:0]     probe,
  input  logic [1:0]       probe_served,
  input  logic [1:0][15:0] probe_depth,

  // leaves to the transmitter
  output logic             vote_valid,
  output leaf_t            vote_leaf,
  output point_t           vote_point,
  input  logic [1:0]       vote_release,    // one pulse per vote queue entry freed

  // model load
  input  logic             node_write,
  input  logic             leaf_write,
  input  logic [7:0]       load_address,
  input  logic [127:0]     load_word,

  // oldest line still probed, relative to the retire line
  input  logic [5:0]       retire_line,
  output logic             pending,
  output logic [5:0]       pending_distance,
  output logic             busy
);

  typedef struct packed {
    logic             walking;   // a pixel is testing nodes
    logic             waiting;   // the walk ended, the leaf waits for vote queue room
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
  // The node SRAM takes its address straight from the next-state logic of
  // cycle 9, so its data arrive in cycle 0 and the probe arithmetic gets
  // three full cycles before the request leaves in cycle 4.
  logic         node_ce;
  logic [7:0]   node_address;
  logic [127:0] node_q;

  assign node_ce      = slot_next.walking || node_write;
  assign node_address = node_write ? load_address : slot_next.pair;

  fve_sram_256x128 u_node_ram (
    .clk   (clk),
    .ce    (node_ce),
    .we    (node_write),
    .addr  (node_address),
    .wdata (load_word),
    .rdata (node_q)
  );

  // STAGE 0: node picked from its pair, offsets Booth-encoded
  // The offsets are recoded into radix-4 digits here, in the time left after
  // the SRAM output, so that cycle 1 only selects and adds multiples of the
  // reciprocal.
  typedef struct packed {
    logic negative;
    logic double_value;
    logic single_value;
  } digit_t;

  function automatic digit_t [4:0] booth_encode(input logic signed [9:0] offset);
    logic [10:0] bits;
    logic [2:0]  group;
    digit_t [4:0] digits;
    bits = {offset, 1'b0};
    for (int digit = 0; digit < 5; digit++) begin
      group = bits[2 * digit +: 3];
      digits[digit].negative     = group[2];
      digits[digit].single_value = group[1] ^ group[0];
      digits[digit].double_value = (group == 3'b100) || (group == 3'b011);
    end
    return digits;
  endfunction

  node_t            node_picked;
  test_t            node_test;
  digit_t [4:0]     stage1_digits [4];   // ux, uy, vx, vy
  test_t            stage1_test;

  assign node_picked          = ring[0].side ? node_t'(node_q[127:64]) : node_t'(node_q[63:0]);
  assign node_test.right_leaf = node_picked.right_leaf;
  assign node_test.left_leaf  = node_picked.left_leaf;
  assign node_test.child      = node_picked.child;
  assign node_test.threshold  = node_picked.threshold;

  always_ff @(posedge clk) begin
    stage1_digits[0] <= booth_encode(node_picked.ux);
    stage1_digits[1] <= booth_encode(node_picked.uy);
    stage1_digits[2] <= booth_encode(node_picked.vx);
    stage1_digits[3] <= booth_encode(node_picked.vy);
    stage1_test      <= node_test;
  end

  // STAGE 1: offsets scaled by the reciprocal
  // floor(offset x recip / 2^16) as a sum of five signed multiples of recip.
  function automatic logic signed [9:0] scale_offset(input digit_t [4:0] digits, input logic [15:0] recip);
    /* verilator lint_off UNUSEDSIGNAL */
    logic [26:0] sum;   // the floor drops the low 16 bits
    /* verilator lint_on UNUSEDSIGNAL */
    logic [26:0] multiple;
    logic [26:0] correction;
    sum        = '0;
    correction = '0;
    for (int digit = 0; digit < 5; digit++) begin
      multiple = digits[digit].single_value ? {11'd0, recip}
               : digits[digit].double_value ? {10'd0, recip, 1'b0}
               : 27'd0;
      multiple = multiple ^ {27{digits[digit].negative}};
      sum      = sum + (multiple << (2 * digit));
      correction[2 * digit] = digits[digit].negative;
    end
    sum = sum + correction;
    return sum[25:16];
  endfunction

  logic signed [9:0] stage2_offset [4];   // ux, uy, vx, vy
  test_t             stage_test [2:7];

  always_ff @(posedge clk) begin
    for (int offset = 0; offset < 4; offset++) begin
      stage2_offset[offset] <= scale_offset(stage1_digits[offset], ring[1].pixel.recip);
    end
  end

  // STAGE 2: clamp, probe position and frame bounds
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

  logic [1:0]       stage3_oob;
  logic [1:0][5:0]  stage3_line;
  logic [1:0][5:0]  stage3_word;
  logic [1:0][2:0]  stage3_pixel;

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
      stage3_oob[side]   <= outside;
      stage3_line[side]  <= line_offset(ring[2].pixel.line, shift_y[5:0]);
      stage3_word[side]  <= column[8:3];
      stage3_pixel[side] <= column[2:0];
    end
  end

  // STAGE 3: bank and address
  probe_t [1:0] probe_formed;

  for (genvar side = 0; side < 2; side++) begin : g_probe
    assign probe_formed[side].valid   = ring[3].walking && !ring[3].done[side] && !stage3_oob[side];
    assign probe_formed[side].replay  = ring[3].replay;
    assign probe_formed[side].bank    = window_bank_select(stage3_line[side], stage3_word[side]);
    assign probe_formed[side].address = window_address(stage3_line[side], stage3_word[side]);
    assign probe_formed[side].pixel   = stage3_pixel[side];
  end

  // STAGE 4 TO 6: request, bank read, bank register
  logic [1:0]         stage_oob [4:7];
  logic [1:0]         stage7_served;
  logic [1:0][15:0]   stage7_depth;

  always_ff @(posedge clk) begin
    stage_test[2] <= stage1_test;
    for (int stage = 3; stage <= 7; stage++) begin
      stage_test[stage] <= stage_test[stage - 1];
    end
    stage_oob[4] <= stage3_oob;
    for (int stage = 5; stage <= 7; stage++) begin
      stage_oob[stage] <= stage_oob[stage - 1];
    end
    stage7_served <= probe_served;
    stage7_depth  <= probe_depth;
  end

  always_ff @(posedge clk) begin
    probe <= probe_formed;
    if (!rst_n) begin
      probe[0].valid <= 1'b0;
      probe[1].valid <= 1'b0;
    end
  end

  // STAGE 7: returned depths, background for frame edges and invalid pixels
  test_t stage8_test;

  always_comb begin
    slot_tested = ring[7];
    for (int side = 0; side < 2; side++) begin
      if (!ring[7].done[side]) begin
        if (stage_oob[7][side]) begin
          slot_tested.done[side]  = 1'b1;
          slot_tested.value[side] = background;
        end else if (stage7_served[side]) begin
          slot_tested.done[side]  = 1'b1;
          slot_tested.value[side] = (stage7_depth[side] == 16'd0) ? background : stage7_depth[side];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    stage8_test <= stage_test[7];
  end

  // STAGE 8: difference against the threshold
  logic signed [16:0] difference;
  logic               stage9_result;
  logic               stage9_complete;
  logic               stage9_right_leaf;
  logic               stage9_left_leaf;
  logic [7:0]         stage9_child;

  assign difference = $signed({1'b0, ring[8].value[0]}) - $signed({1'b0, ring[8].value[1]});

  always_ff @(posedge clk) begin
    stage9_result     <= (difference >= 17'(stage8_test.threshold));
    stage9_complete   <= &ring[8].done;
    stage9_right_leaf <= stage8_test.right_leaf;
    stage9_left_leaf  <= stage8_test.left_leaf;
    stage9_child      <= stage8_test.child;
  end

  // STAGE 9: next node, leaf, replay or a new pixel
  logic [2:0] vote_room;
  logic       vote_emit;
  logic [7:0] leaf_pair;
  logic       leaf_side;
  logic       walk_ends;

  assign walk_ends = (stage9_result ? stage9_right_leaf : stage9_left_leaf)
                  || (ring[9].level == 4'd11);

  always_comb begin
    slot_next = ring[9];
    vote_emit = 1'b0;
    leaf_pair = ring[9].pair;
    leaf_side = ring[9].side;
    queue_pop = 1'b0;

    if (ring[9].walking) begin
      if (!stage9_complete) begin
        slot_next.replay = 1'b1;
      end else if (walk_ends) begin
        slot_next.walking = 1'b0;
        slot_next.pair    = stage9_child;
        slot_next.side    = stage9_result;
        leaf_pair         = stage9_child;
        leaf_side         = stage9_result;
        if (vote_room != 3'd0) begin
          vote_emit = 1'b1;
        end else begin
          slot_next.waiting = 1'b1;
        end
      end else begin
        slot_next.pair   = stage9_child;
        slot_next.side   = stage9_result;
        slot_next.level  = ring[9].level + 4'd1;
        slot_next.done   = 2'b00;
        slot_next.replay = 1'b0;
      end
    end else if (ring[9].waiting) begin
      if (vote_room != 3'd0) begin
        vote_emit         = 1'b1;
        slot_next.waiting = 1'b0;
      end
    end

    // A slot that hands its leaf over takes the next pixel in the same turn.
    if (!slot_next.walking && !slot_next.waiting && queue_count != 3'd0) begin
      queue_pop         = 1'b1;
      slot_next.walking = 1'b1;
      slot_next.replay  = 1'b0;
      slot_next.level   = 4'd0;
      slot_next.pair    = 8'd0;
      slot_next.side    = 1'b0;
      slot_next.done    = 2'b00;
      slot_next.pixel   = queue_head;
    end
  end

  always_ff @(posedge clk) begin
    ring[0] <= slot_next;
    for (int stage = 1; stage < SLOTS; stage++) begin
      ring[stage] <= (stage == 8) ? slot_tested : ring[stage - 1];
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
    .ce    (leaf_valid[0] || leaf_write),
    .we    (leaf_write),
    .addr  (leaf_write ? load_address : leaf_address),
    .wdata (load_word),
    .rdata (leaf_q)
  );

  // OLDEST LINE IN FLIGHT
  // The minimum takes two cycles; the dispatcher only uses results taken
  // while the retire line was steady.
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
  logic [6:0] age_pair [6];

  always_comb begin
    for (int stage = 0; stage < SLOTS; stage++) begin
      age[stage] = {ring[stage].walking, line_distance(ring[stage].pixel.line, retire_line)};
    end
    age[SLOTS] = {queue_count != 3'd0, line_distance(queue_head.line, retire_line)};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int index = 0; index < 6; index++) begin
        age_pair[index] <= '0;
      end
    end else begin
      for (int index = 0; index < 5; index++) begin
        age_pair[index] <= older(age[2 * index], age[2 * index + 1]);
      end
      age_pair[5] <= age[SLOTS];
    end
  end

  logic [6:0] age_oldest;

  assign age_oldest = older(older(older(age_pair[0], age_pair[1]), older(age_pair[2], age_pair[3])),
                            older(age_pair[4], age_pair[5]));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending          <= 1'b0;
      pending_distance <= '0;
    end else begin
      pending          <= age_oldest[6];
      pending_distance <= age_oldest[5:0];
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
  a_pixel_room : assert property (@(posedge clk) disable iff (!rst_n)
    pixel_push |-> queue_count != 3'(PIXEL_QUEUE_DEPTH));
  a_vote_room  : assert property (@(posedge clk) disable iff (!rst_n)
    vote_room <= 3'(VOTE_QUEUE_DEPTH));

endmodule
