`timescale 1ns / 1ps

module fve_engine_lanes_tb;

  parameter int LANES = 2;

  localparam int      FRAME_WIDTH    = 16;
  localparam int      FRAME_LINES    = 2;
  localparam int      BACKGROUND     = 20000;   // reset value of the engine's register
  localparam int      CX             = 256;
  localparam int      CY             = 212;
  localparam int      INV_FX         = 45965;
  localparam int      INV_FY         = 45965;
  localparam int      BCAST_DEPTH    = 8;
  localparam int      FIRST_RESET    = 40;
  localparam int      IDLE_CYCLES    = 8;
  localparam int      WAIT_LIMIT     = 20000;   // cycles for one frame or one idle wait

  localparam logic [1:0] NODE     = 2'd0;
  localparam logic [1:0] LEAF     = 2'd1;
  localparam logic [1:0] CONFIG   = 2'd2;
  localparam logic [1:0] RESERVED = 2'd3;

  localparam int NO_BEAT = 0;
  localparam int BETWEEN = 1;
  localparam int AFTER   = 2;
  localparam int FOLLOW  = 3;
  localparam int SETTING = 4;

  // DUT PORTS
  logic         clk;
  logic         rst_n;
  logic         bcast_valid;
  logic [191:0] bcast_data;
  logic         bcast_credit;
  logic         load_valid;
  logic [47:0]  load_data;
  logic         leaf_valid;
  logic [63:0]  leaf_data;
  logic         leaf_credit;
  logic         status_idle;
  logic         status_error;
  logic [3:0]   scan_out;

  fve_engine #(.LANES(LANES)) dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .bcast_valid  (bcast_valid),
    .bcast_data   (bcast_data),
    .bcast_credit (bcast_credit),
    .load_valid   (load_valid),
    .load_data    (load_data),
    .leaf_valid   (leaf_valid),
    .leaf_data    (leaf_data),
    .leaf_credit  (leaf_credit),
    .status_idle  (status_idle),
    .status_error (status_error),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (4'd0),
    .scan_out     (scan_out)
  );

  // CLOCK
  initial begin
    clk = 1'b0;
    forever begin
      #0.357 clk = ~clk;
    end
  end

  // RESULTS
  int    failures;
  int    cases_run;
  int    cases_failed;
  string case_name;
  bit    case_failed;

  task automatic expect_fail(input string message);
    $display("FAIL %s: %s", case_name, message);
    failures += 1;
    if (!case_failed) begin
      cases_failed += 1;
    end
    case_failed = 1'b1;
  endtask

  task automatic finish_run();
    $display("lanes bench: LANES = %0d, %0d cases, %0d failed, %0d failed expectations",
             LANES, cases_run, cases_failed, failures);
    // Some simulators finish the time step after $finish, so the verdicts stay in separate branches.
    if (failures == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $error("%0d failed expectations", failures);
      $fatal(1);
    end
  endtask

  task automatic abort(input string message);
    expect_fail(message);
    finish_run();
  endtask

  // WATCHDOG
  // A whole run takes about 9 us of simulated time.
  real watchdog_ns;

  initial begin
    if (!$value$plusargs("watchdog_ns=%f", watchdog_ns)) begin
      watchdog_ns = 100000.0;
    end
    #(watchdog_ns * 1ns);
    abort($sformatf("watchdog, the run passed %0.0f ns", watchdog_ns));
  end

  // MONITOR
  // Outputs are sampled at the falling edge, and the bench's inputs change there too.
  int          bcast_credits;
  logic [63:0] records [$];
  bit          error_reported;
  bit          error_allowed;          // a beat has met a busy engine since the last reset

  always @(negedge clk) begin
    leaf_credit = 1'b0;
    if (rst_n) begin
      if (bcast_credit) begin
        if (bcast_credits == BCAST_DEPTH) begin
          expect_fail("broadcast credit with no word outstanding");
        end else begin
          bcast_credits += 1;
        end
      end

      // The top's FIFO frees each record at once, so every record is credited in the next cycle.
      if (leaf_valid) begin
        records.push_back(leaf_data);
        leaf_credit = 1'b1;
      end

      if (status_error && !error_allowed && !error_reported) begin
        expect_fail("status_error set, though every load met an idle engine");
        error_reported = 1'b1;
      end
    end
  end

  // SCENE
  function automatic int depth_at(input int x, input int y);
    return 800 + 37 * x + 101 * y;
  endfunction

  function automatic logic [191:0] frame_word(input int line, input int word);
    logic [191:0] data;
    data = '0;
    for (int pixel = 0; pixel < 8; pixel++) begin
      data[16 * pixel +: 16] = 16'(depth_at(8 * word + pixel, line));
      data[128 + pixel] = 1'b1;
    end
    data[141:136] = 6'(word);
    data[150:142] = 9'(line);
    data[152] = line == 0 && word == 0;
    data[153] = word == FRAME_WIDTH / 8 - 1;
    data[154] = data[153] && line == FRAME_LINES - 1;
    return data;
  endfunction

  // RECORDS
  function automatic logic [63:0] node_record(input int ux, input int uy, input int vx, input int vy,
                                               input int threshold, input bit left_leaf, input bit right_leaf);
    return {right_leaf, left_leaf, 8'd0, 14'(threshold), 10'(vy), 10'(vx), 10'(uy), 10'(ux)};
  endfunction

  function automatic logic [63:0] leaf_record(input int joint, input bit background, input int confidence,
                                               input int x_offset, input int y_offset, input int z_offset);
    return {16'(z_offset), 16'(y_offset), 16'(x_offset), 11'(confidence), background, 4'(joint)};
  endfunction

  // REFERENCE
  int vote_threshold;

  function automatic int probe_shift(input logic [9:0] component, input int recip, input int limit);
    longint product;
    int     shift;
    product = longint'($signed(component)) * longint'(recip);
    shift = int'(product >>> 16);
    if (shift > limit) begin
      shift = limit;
    end
    if (shift < -limit) begin
      shift = -limit;
    end
    return shift;
  endfunction

  function automatic int probe_value(input int x, input int y);
    if (x < 0 || x >= FRAME_WIDTH || y < 0 || y >= FRAME_LINES || depth_at(x, y) == 0) begin
      return BACKGROUND;
    end
    return depth_at(x, y);
  endfunction

  function automatic logic [15:0] sat16(input longint value);
    if (value > 32767) begin
      return 16'h7FFF;
    end
    if (value < -32768) begin
      return 16'h8000;
    end
    return 16'(value);
  endfunction

  function automatic bit node_result(input logic [63:0] node, input int x, input int y);
    int recip;
    int du;
    int dv;
    recip = (1 << 24) / depth_at(x, y);
    if (recip > 65535) begin
      recip = 65535;
    end
    du = probe_value(x + probe_shift(node[9:0], recip, 63), y + probe_shift(node[19:10], recip, 23));
    dv = probe_value(x + probe_shift(node[29:20], recip, 63), y + probe_shift(node[39:30], recip, 23));
    return (du - dv) >= int'($signed(node[53:40]));
  endfunction

  function automatic bit vote_of(input logic [63:0] leaf, input int x, input int y, output logic [63:0] vote);
    longint      depth;
    logic [15:0] point_x;
    logic [15:0] point_y;
    vote = '0;
    if (leaf[4] || int'(leaf[15:5]) < vote_threshold) begin
      return 1'b0;
    end
    depth = longint'(depth_at(x, y));
    point_x = sat16(((longint'(x) - longint'(CX)) * depth * INV_FX) >>> 24);
    point_y = sat16(((longint'(y) - longint'(CY)) * depth * INV_FY) >>> 24);
    vote = {sat16(depth + longint'($signed(leaf[63:48]))),
            sat16(longint'($signed(point_y)) + longint'($signed(leaf[47:32]))),
            sat16(longint'($signed(point_x)) + longint'($signed(leaf[31:16]))),
            leaf[15:5], leaf[3:0], 1'b0};
    return 1'b1;
  endfunction

  // Votes of a frame in pixel and lane order, with the lane of each. Only a root whose both
  // sides end at a leaf is modelled, since every tree here is one test deep.
  task automatic predict(input logic [127:0] nodes [4], input logic [127:0] leaves [4],
                         output logic [63:0] votes [$], output int vote_lanes [$]);
    logic [63:0] vote;
    bit          side;
    votes.delete();
    vote_lanes.delete();
    for (int lane = 0; lane < LANES; lane++) begin
      if (nodes[lane][61:54] != 8'd0 || !nodes[lane][62] || !nodes[lane][63]) begin
        abort($sformatf("the reference walks one level only, lane %0d root %016h", lane, nodes[lane][63:0]));
      end
    end
    for (int y = 0; y < FRAME_LINES; y++) begin
      for (int x = 0; x < FRAME_WIDTH; x++) begin
        for (int lane = 0; lane < LANES; lane++) begin
          side = node_result(nodes[lane][63:0], x, y);
          if (vote_of(side ? leaves[lane][127:64] : leaves[lane][63:0], x, y, vote)) begin
            votes.push_back(vote);
            vote_lanes.push_back(lane);
          end
        end
      end
    end
  endtask

  // LOADS
  task automatic send_beat(input logic [1:0] target, input int lane, input int address, input int quarter,
                           input logic [31:0] data);
    if (!status_idle) begin
      abort("a load beat met a busy engine");
    end
    load_valid = 1'b1;
    load_data = {target, 2'(lane), 8'(address), 2'(quarter), 2'b00, data};
    @(negedge clk);
    load_valid = 1'b0;
  endtask

  // One beat a cycle, with the extra beat between quarters 2 and 3 (BETWEEN) or right after
  // quarter 3 (FOLLOW)
  task automatic load_word(input logic [1:0] target, input int lane, input logic [127:0] word,
                           input int extra = NO_BEAT, input logic [1:0] extra_target = LEAF,
                           input int extra_lane = 0, input int extra_address = 0,
                           input int extra_quarter = 0, input logic [31:0] extra_data = '0);
    for (int quarter = 0; quarter < 3; quarter++) begin
      send_beat(target, lane, 0, quarter, word[32 * quarter +: 32]);
    end
    if (extra == BETWEEN) begin
      send_beat(extra_target, extra_lane, extra_address, extra_quarter, extra_data);
    end
    send_beat(target, lane, 0, 3, word[127:96]);
    if (extra == FOLLOW) begin
      send_beat(extra_target, extra_lane, extra_address, extra_quarter, extra_data);
    end
  endtask

  // FRAME
  task automatic wait_idle();
    int idle_run;
    int waited;
    idle_run = 0;
    waited = 0;
    while (idle_run < IDLE_CYCLES || bcast_credits != BCAST_DEPTH) begin
      @(negedge clk);
      idle_run = status_idle ? idle_run + 1 : 0;
      waited += 1;
      if (waited > WAIT_LIMIT) begin
        abort("time-out waiting for the engine to go idle");
      end
    end
  endtask

  task automatic send_frame();
    int waited;
    for (int line = 0; line < FRAME_LINES; line++) begin
      for (int word = 0; word < FRAME_WIDTH / 8; word++) begin
        waited = 0;
        while (bcast_credits == 0) begin
          @(negedge clk);
          waited += 1;
          if (waited > WAIT_LIMIT) begin
            abort("time-out waiting for a broadcast credit");
          end
        end
        bcast_valid = 1'b1;
        bcast_data = frame_word(line, word);
        bcast_credits -= 1;
        @(negedge clk);
        bcast_valid = 1'b0;
      end
    end
  endtask

  task automatic collect_frame(output logic [63:0] votes [$], output logic [63:0] marker);
    int waited;
    votes.delete();
    waited = 0;
    forever begin
      while (records.size() > 0) begin
        marker = records.pop_front();
        if (marker[0]) begin
          return;
        end
        votes.push_back(marker);
      end
      @(negedge clk);
      waited += 1;
      if (waited > WAIT_LIMIT) begin
        abort($sformatf("time-out waiting for the marker, %0d votes so far", votes.size()));
      end
    end
  endtask

  // CASES
  logic [127:0] node_words [4];
  logic [127:0] leaf_words [4];

  // Each case gets its own confidences, so a word that was never written shows. Lane 0's left
  // leaf stays under 200 and every other leaf over 300.
  task automatic set_words(input int tag, input int root_threshold, input bit right_background);
    for (int lane = 0; lane < 4; lane++) begin
      node_words[lane] = {node_record(0, 0, 0, 0, 1, 1'b1, 1'b1), node_record(0, 0, 0, 0, 1, 1'b1, 1'b1)};
      leaf_words[lane] = {leaf_record(4 * lane + 2, 1'b0, 1000 + 300 * lane + tag, -5 - lane, 7 + lane, -9 - lane),
                          leaf_record(4 * lane + 1, 1'b0, 100 + 300 * lane + tag, 10 + lane, -20 - lane, 30 + lane)};
    end
    node_words[0][63:0] = node_record(0, 0, 0, 0, root_threshold, 1'b1, 1'b1);
    leaf_words[0][68] = right_background;
  endtask

  function automatic logic [127:0] with_quarter(input logic [127:0] word, input int quarter, input logic [31:0] data);
    logic [127:0] changed;
    changed = word;
    changed[32 * quarter +: 32] = data;
    return changed;
  endfunction

  // Votes come in any order within a frame.
  function automatic bit same_votes(input logic [63:0] first [$], input logic [63:0] second [$]);
    if (first.size() != second.size()) begin
      return 1'b0;
    end
    first.sort();
    second.sort();
    foreach (first[index]) begin
      if (first[index] !== second[index]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic check_votes(input logic [63:0] expected [$], input int expected_lanes [$],
                             input logic [63:0] received [$], input logic [63:0] marker,
                             input bit every_pixel);
    int unsigned wanted [logic [63:0]];
    int          lane_of [logic [63:0]];
    int          lane_total [4];
    int          lane_missing [4];
    int          unexpected;
    logic [63:0] first_unexpected;

    foreach (expected[index]) begin
      wanted[expected[index]] = wanted.exists(expected[index]) ? wanted[expected[index]] + 1 : 1;
      lane_of[expected[index]] = expected_lanes[index];
      lane_total[expected_lanes[index]] += 1;
    end
    unexpected = 0;
    foreach (received[index]) begin
      if (wanted.exists(received[index]) && wanted[received[index]] > 0) begin
        wanted[received[index]] -= 1;
      end else begin
        if (unexpected == 0) begin
          first_unexpected = received[index];
        end
        unexpected += 1;
      end
    end
    foreach (wanted[vote]) begin
      lane_missing[lane_of[vote]] += wanted[vote];
    end

    $display("case %s: %0d votes, %0d expected", case_name, received.size(), expected.size());
    if (received.size() != expected.size()) begin
      expect_fail($sformatf("%0d votes, expected %0d", received.size(), expected.size()));
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (every_pixel && lane_total[lane] != FRAME_WIDTH * FRAME_LINES) begin
        abort($sformatf("lane %0d votes on %0d pixels in the reference", lane, lane_total[lane]));
      end
      if (lane_missing[lane] > 0) begin
        expect_fail($sformatf("lane %0d is missing %0d of its %0d votes", lane, lane_missing[lane], lane_total[lane]));
      end
    end
    if (unexpected > 0) begin
      expect_fail($sformatf("%0d votes not expected, first %016h (joint %0d, weight %0d)",
                            unexpected, first_unexpected, first_unexpected[4:1], first_unexpected[15:5]));
    end
    if (marker[1] || marker[15:2] != '0 || marker[63:48] != '0) begin
      expect_fail($sformatf("marker %016h has its flush or reserved bits set", marker));
    end
  endtask

  task automatic explain_votes(input logic [63:0] landed [$], input logic [63:0] received [$]);
    if (case_failed && same_votes(landed, received)) begin
      $display("case %s: the votes are those of the word with the extra beat's quarter in place", case_name);
    end
  endtask

  // Lane 0's word of the target under test is loaded with the extra beat between its quarters
  // 2 and 3 (BETWEEN) or right after them (FOLLOW), or an absent lane's whole word (AFTER) or a
  // configuration beat (SETTING) follows all loads. The frame must follow the intended words when
  // the beat is to be ignored, and the words with the beat in place when it is to be taken.
  task automatic run_case(input string name, input int mode, input logic [1:0] word_target,
                          input logic [1:0] beat_target, input int beat_lane, input int beat_quarter,
                          input logic [31:0] beat_data, input int root_threshold = 1,
                          input bit right_background = 1'b0, input bit taken = 1'b0,
                          input int beat_address = 0);
    logic [127:0] nodes [4];
    logic [127:0] leaves [4];
    logic [127:0] changed_nodes [4];
    logic [127:0] changed_leaves [4];
    logic [63:0]  expected [$];
    int           expected_lanes [$];
    logic [63:0]  changed [$];
    int           changed_lanes [$];
    logic [63:0]  received [$];
    logic [63:0]  marker;
    int           extra;

    case_name = name;
    case_failed = 1'b0;
    cases_run += 1;
    set_words(cases_run, root_threshold, right_background);
    nodes = node_words;
    leaves = leaf_words;

    // What the frame would give if the beat landed: in the staging word for BETWEEN and FOLLOW,
    // as a whole word in the lane that its two bits name modulo LANES for AFTER. The beat must
    // make a difference there, else the case proves nothing.
    changed_nodes = node_words;
    changed_leaves = leaf_words;
    if (mode inside {BETWEEN, FOLLOW} && word_target == NODE) begin
      changed_nodes[0] = with_quarter(nodes[0], beat_quarter, beat_data);
    end
    if (mode inside {BETWEEN, FOLLOW} && word_target == LEAF) begin
      changed_leaves[0] = with_quarter(leaves[0], beat_quarter, beat_data);
    end
    if (mode == AFTER && beat_target == NODE) begin
      changed_nodes[beat_lane % LANES] = {4{beat_data}};
    end
    if (mode == AFTER && beat_target == LEAF) begin
      changed_leaves[beat_lane % LANES] = {4{beat_data}};
    end
    predict(nodes, leaves, expected, expected_lanes);
    if (mode == SETTING) begin
      vote_threshold = int'(beat_data);
    end
    if (mode != NO_BEAT) begin
      predict(changed_nodes, changed_leaves, changed, changed_lanes);
      if (same_votes(expected, changed)) begin
        abort("the extra beat would not change the votes");
      end
    end
    vote_threshold = 0;
    if (taken) begin
      expected = changed;
      expected_lanes = changed_lanes;
    end

    wait_idle();
    for (int lane = 0; lane < LANES; lane++) begin
      extra = lane == 0 && word_target == NODE && mode inside {BETWEEN, FOLLOW} ? mode : NO_BEAT;
      load_word(NODE, lane, nodes[lane], extra, beat_target, beat_lane, beat_address, beat_quarter, beat_data);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      extra = lane == 0 && word_target == LEAF && mode inside {BETWEEN, FOLLOW} ? mode : NO_BEAT;
      load_word(LEAF, lane, leaves[lane], extra, beat_target, beat_lane, beat_address, beat_quarter, beat_data);
    end
    if (mode == AFTER) begin
      for (int quarter = 0; quarter < 4; quarter++) begin
        send_beat(beat_target, beat_lane, beat_address, quarter, beat_data);
      end
    end
    if (mode == SETTING) begin
      send_beat(beat_target, beat_lane, beat_address, 0, beat_data);
    end
    repeat (IDLE_CYCLES) @(negedge clk);

    send_frame();
    collect_frame(received, marker);
    check_votes(expected, expected_lanes, received, marker, mode == NO_BEAT);
    if (mode != NO_BEAT && !taken) begin
      explain_votes(changed, received);
    end

    if (mode == SETTING) begin
      wait_idle();
      send_beat(beat_target, 0, beat_address, 0, '0);
    end
  endtask

  task automatic reset_engine();
    rst_n = 1'b0;
    repeat (FIRST_RESET) @(negedge clk);
    rst_n = 1'b1;
    records.delete();
    bcast_credits = BCAST_DEPTH;
    error_allowed = 1'b0;
    @(negedge clk);
    if (!status_idle) begin
      expect_fail("status_idle low right after reset");
    end
  endtask

  // A beat that meets a busy engine is dropped and sets status_error. It comes between quarters
  // 2 and 3 of lane 0's leaf word, with a frame between them, and the word must still be written
  // whole. Only a reset clears status_error, and it returns the frame width to 512.
  task automatic run_busy_case(input string name, input logic [31:0] beat_data);
    logic [127:0] changed_leaves [4];
    logic [63:0]  expected [$];
    int           expected_lanes [$];
    logic [63:0]  changed [$];
    int           changed_lanes [$];
    logic [63:0]  received [$];
    logic [63:0]  marker;
    int           waited;

    case_name = name;
    case_failed = 1'b0;
    cases_run += 1;
    set_words(cases_run, 1, 1'b0);
    changed_leaves = leaf_words;
    changed_leaves[0] = with_quarter(leaf_words[0], 0, beat_data);
    predict(node_words, leaf_words, expected, expected_lanes);
    predict(node_words, changed_leaves, changed, changed_lanes);
    if (same_votes(expected, changed)) begin
      abort("the extra beat would not change the votes");
    end

    wait_idle();
    for (int lane = 0; lane < LANES; lane++) begin
      load_word(NODE, lane, node_words[lane]);
    end
    for (int lane = 1; lane < LANES; lane++) begin
      load_word(LEAF, lane, leaf_words[lane]);
    end
    for (int quarter = 0; quarter < 3; quarter++) begin
      send_beat(LEAF, 0, 0, quarter, leaf_words[0][32 * quarter +: 32]);
    end
    repeat (IDLE_CYCLES) @(negedge clk);

    // The frame's votes follow lane 0's word of the case before and are not checked.
    send_frame();
    waited = 0;
    while (records.size() == 0) begin
      @(negedge clk);
      waited += 1;
      if (waited > WAIT_LIMIT) begin
        abort("time-out waiting for the first record");
      end
    end
    if (status_idle) begin
      expect_fail("status_idle high while the frame's votes come");
    end
    error_allowed = 1'b1;
    load_valid = 1'b1;
    load_data = {LEAF, 2'd0, 8'd0, 2'd0, 2'b00, beat_data};
    @(negedge clk);
    load_valid = 1'b0;
    collect_frame(received, marker);
    if (!status_error) begin
      expect_fail("status_error low after a beat met a busy engine");
    end

    wait_idle();
    send_beat(LEAF, 0, 0, 3, leaf_words[0][127:96]);
    repeat (IDLE_CYCLES) @(negedge clk);
    send_frame();
    collect_frame(received, marker);
    check_votes(expected, expected_lanes, received, marker, 1'b1);
    explain_votes(changed, received);

    reset_engine();
    if (status_error) begin
      expect_fail("status_error still set after reset");
    end
    send_beat(CONFIG, 0, 0, 0, 32'(FRAME_WIDTH));
  endtask

  // MAIN
  logic [31:0] leaf_hidden;
  logic [31:0] leaf_other;
  logic [31:0] leaf_offsets;
  logic [31:0] root_outside;
  logic [31:0] root_right;
  logic [31:0] root_whole;

  initial begin
    rst_n = 1'b0;
    bcast_valid = 1'b0;
    bcast_data = '0;
    load_valid = 1'b0;
    load_data = '0;
    leaf_credit = 1'b0;
    bcast_credits = BCAST_DEPTH;
    error_reported = 1'b0;
    error_allowed = 1'b0;
    failures = 0;
    cases_run = 0;
    cases_failed = 0;
    vote_threshold = 0;
    case_name = "reset";
    case_failed = 1'b0;
    $display("lanes bench: LANES = %0d, frames of %0d x %0d pixels", LANES, FRAME_WIDTH, FRAME_LINES);

    repeat (FIRST_RESET) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    if (!status_idle) begin
      expect_fail("status_idle low right after reset");
    end

    case_name = "configuration";
    wait_idle();
    send_beat(CONFIG, 0, 0, 0, 32'(FRAME_WIDTH));

    // Quarter values of the extra beats. In lane 0's left leaf, leaf_hidden sets the background
    // bit, leaf_other names another joint and weight, and leaf_offsets moves Y and Z. In its root,
    // root_outside sends the first probe past the frame's right edge, where it reads the
    // background, and root_right takes the threshold to 0, so each walk ends at the right leaf.
    // root_whole, as every quarter of a root, keeps both leaf flags and sends the second probe one
    // line up, so the walks of line 1 end at the right leaf.
    set_words(0, 1, 1'b0);
    leaf_hidden = leaf_words[0][31:0] | 32'h10;
    leaf_other = 32'(leaf_record(7, 1'b0, 1500, 55, 0, 0));
    leaf_offsets = {16'(99), 16'(-99)};
    root_outside = 32'h1FF;
    root_right = 32'(node_record(0, 0, 0, 0, 0, 1'b1, 1'b1) >> 32);
    root_whole = 32'hC00001FF;

    // PRESENT LANES
    run_case("present-lanes", NO_BEAT, LEAF, LEAF, 0, 0, '0);
    run_case("present-lane1-leaf-q0", BETWEEN, LEAF, LEAF, 1, 0, leaf_other, .taken(1'b1));
    run_case("present-lane0-node-beat-q0", BETWEEN, LEAF, NODE, 0, 0, leaf_other, .taken(1'b1));
    run_case("reserved-target-q0", BETWEEN, LEAF, RESERVED, 0, 0, leaf_hidden);

    // CONFIGURATION BEAT
    // A configuration beat does not read its lane bits, so lane 3 takes it at LANES = 2 and 3.
    run_case("config-lane3-threshold", SETTING, LEAF, CONFIG, 3, 0, 300, .taken(1'b1), .beat_address(2));

    // BUSY ENGINE
    run_busy_case("busy-lane0-q0-background", leaf_hidden);

    // ABSENT LANES
    for (int lane = LANES; lane < 4; lane++) begin
      run_case($sformatf("leaf-lane%0d-q0-background", lane), BETWEEN, LEAF, LEAF, lane, 0, leaf_hidden);
      run_case($sformatf("leaf-lane%0d-q0-joint", lane), BETWEEN, LEAF, LEAF, lane, 0, leaf_other);
      run_case($sformatf("leaf-lane%0d-q1-offsets", lane), BETWEEN, LEAF, LEAF, lane, 1, leaf_offsets);
      run_case($sformatf("leaf-lane%0d-q2-background", lane), BETWEEN, LEAF, LEAF, lane, 2, leaf_hidden,
               .root_threshold(0));
      run_case($sformatf("leaf-lane%0d-node-beat-q0", lane), BETWEEN, LEAF, NODE, lane, 0, leaf_hidden);
      run_case($sformatf("node-lane%0d-q0-probe", lane), BETWEEN, NODE, NODE, lane, 0, root_outside,
               .right_background(1'b1));
      run_case($sformatf("node-lane%0d-q1-threshold", lane), BETWEEN, NODE, NODE, lane, 1, root_right);
      run_case($sformatf("node-lane%0d-leaf-beat-q0", lane), BETWEEN, NODE, LEAF, lane, 0, root_outside,
               .right_background(1'b1));
      run_case($sformatf("leaf-lane%0d-q3-following", lane), FOLLOW, LEAF, LEAF, lane, 3, leaf_offsets,
               .root_threshold(0), .beat_address(9));
      run_case($sformatf("leaf-lane%0d-whole-word", lane), AFTER, LEAF, LEAF, lane, 0, leaf_hidden);
      run_case($sformatf("node-lane%0d-whole-word", lane), AFTER, NODE, NODE, lane, 0, root_whole,
               .right_background(1'b1));
    end

    finish_run();
  end

endmodule
