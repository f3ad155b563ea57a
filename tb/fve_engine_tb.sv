`timescale 1ns / 1ps

module fve_engine_tb;

  localparam int LANES          = 4;
  localparam int SCRIPT_SIZE    = 32768;
  localparam int EXPECTED_SIZE  = 262144;
  localparam int MAX_FRAMES     = 64;
  localparam int BCAST_DEPTH    = 8;
  localparam int LEAF_DEPTH     = 8;
  localparam int FIRST_RESET    = 40;
  localparam longint WAIT_LIMIT = 400000;
  localparam longint STATUS_LAG = 4;     // cycles a status output may trail the event behind it

  // SCRIPT OPERATIONS
  localparam logic [7:0] OP_HEADER       = 8'h00;
  localparam logic [7:0] OP_WORD         = 8'h01;
  localparam logic [7:0] OP_LOAD         = 8'h02;
  localparam logic [7:0] OP_GAP          = 8'h03;
  localparam logic [7:0] OP_WAIT_FRAMES  = 8'h04;
  localparam logic [7:0] OP_WAIT_IDLE    = 8'h05;
  localparam logic [7:0] OP_CHECK        = 8'h06;
  localparam logic [7:0] OP_CREDIT_MODE  = 8'h07;
  localparam logic [7:0] OP_RESET        = 8'h08;
  localparam logic [7:0] OP_EXTRA_CREDIT = 8'h09;
  localparam logic [7:0] OP_WAIT_VOTES   = 8'h0A;
  localparam logic [7:0] OP_BCAST_MODE   = 8'h0B;
  localparam logic [7:0] OP_EXPECT_FULL  = 8'h0C;
  localparam logic [7:0] OP_CREDITS_HELD = 8'h0D;
  localparam logic [7:0] OP_WAIT_CREDITS = 8'h0E;
  localparam logic [7:0] OP_END          = 8'h0F;

  localparam int CREDIT_PROMPT = 0;
  localparam int CREDIT_SLOW   = 1;
  localparam int CREDIT_HOLD   = 2;
  localparam int CREDIT_BURSTS = 3;

  localparam int CONFLICTS_EXACT = 3;

  localparam int MEASURE_LANE_RATE  = 1;
  localparam int MEASURE_LATENCY    = 2;
  localparam int MEASURE_FRAME_TIME = 3;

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

  fve_engine dut (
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
  real period_ns;

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.714;
    end
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  // SCRIPT AND EXPECTED FRAMES
  logic [255:0] script [SCRIPT_SIZE];
  logic [63:0]  expected [EXPECTED_SIZE];
  string        test_name;
  int unsigned  seed;

  int          frame_base [MAX_FRAMES];
  int          frame_total;

  initial begin
    int position;
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL: no run named, give +test=NAME");
      $fatal(1);
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    $readmemh({"tests/cases/engine/", test_name, "/script.hex"}, script);
    $readmemh({"tests/cases/engine/", test_name, "/expected.hex"}, expected);

    // Index the frames of the expected file.
    position = 0;
    frame_total = 0;
    while (expected[position] != '1) begin
      if ($isunknown(expected[position]) || frame_total == MAX_FRAMES) begin
        $display("BENCH FAIL: expected frames of %s unreadable at entry %0d", test_name, position);
        $fatal(1);
      end
      frame_base[frame_total] = position;
      frame_total = frame_total + 1;
      position = position + 2 + int'(expected[position][31:0]);
    end
  end

  // RANDOM NUMBERS
  logic [31:0] random_state;

  function automatic logic [31:0] next_random();
    logic [31:0] value;
    value = random_state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    random_state = value;
    return value;
  endfunction

  // BENCH STATE
  longint      cycle;
  longint      cycle_limit;
  int          reset_cycles;          // reset cycles seen by the DUT so far, 0 outside reset
  bit          reset_acted;           // the DUT has seen a reset edge, so its outputs count

  int          bcast_credits;         // the bench's broadcast credit counter
  bit          bcast_full_seen;
  int          leaf_credits;          // the engine's leaf credit counter as the bench sees it
  int          leaf_occupancy;        // records in the bench's leaf FIFO, not yet credited
  int          credit_mode;
  longint      credit_mode_left;
  int          burst_phase;
  bit          random_gaps;
  int          gap_left;

  int          frame_index;           // frame now receiving records
  int          frames_closed;         // frames whose last word or flush was sent, or cut by reset
  longint      open_cycle [MAX_FRAMES];
  longint      close_cycle [MAX_FRAMES];
  bit          frame_open;
  longint      last_word_cycle;
  int unsigned expected_votes [logic [63:0]];
  int          votes_expected;
  int          votes_received;
  longint      first_vote_cycle;
  longint      previous_marker_cycle;
  longint      vote_times [16][$];

  bit          error_allowed;
  longint      error_due_cycle;

  longint      latency_min [13];
  real         lane_rate_sum;
  int          lane_rate_frames;
  longint      measured_cycles;
  longint      measured_pixels;
  longint      measured_conflicts;
  longint      total_conflicts;

  int          pc;
  int          wait_pc;               // entry whose wait started at wait_start
  longint      wait_start;

  task automatic fail(input string message);
    $display("BENCH FAIL: %s (cycle %0d, run %s, frame %0d)", message, cycle, test_name, frame_index);
    $fatal(1);
  endtask

  // FRAME EXPECTATIONS
  task automatic open_frame();
    int base;
    expected_votes.delete();
    votes_received = 0;
    first_vote_cycle = -1;
    for (int joint = 0; joint < 16; joint++) begin
      vote_times[joint].delete();
    end
    if (frame_index >= frame_total) begin
      votes_expected = 0;
      return;
    end
    base = frame_base[frame_index];
    votes_expected = int'(expected[base][31:0]);
    for (int index = 0; index < votes_expected; index++) begin
      if (expected_votes.exists(expected[base + 2 + index])) begin
        expected_votes[expected[base + 2 + index]] += 1;
      end else begin
        expected_votes[expected[base + 2 + index]] = 1;
      end
    end
  endtask

  function automatic real lane_rate(input int joint);
    int     count;
    int     first;
    int     last;
    real    mean_index;
    real    mean_time;
    real    numerator;
    real    denominator;
    count = vote_times[joint].size();
    first = count / 4;
    last = (3 * count) / 4;
    mean_index = 0.0;
    mean_time = 0.0;
    for (int index = first; index <= last; index++) begin
      mean_index += real'(index);
      mean_time += real'(vote_times[joint][index]);
    end
    mean_index /= real'(last - first + 1);
    mean_time /= real'(last - first + 1);
    numerator = 0.0;
    denominator = 0.0;
    for (int index = first; index <= last; index++) begin
      numerator += (real'(index) - mean_index) * (real'(vote_times[joint][index]) - mean_time);
      denominator += (real'(index) - mean_index) * (real'(index) - mean_index);
    end
    return numerator / denominator;
  endfunction

  task automatic take_vote(input logic [63:0] record);
    if (frame_index >= frame_total) begin
      fail($sformatf("vote %016h after the last frame", record));
    end
    if (!expected_votes.exists(record) || expected_votes[record] == 0) begin
      fail($sformatf("vote %016h is not among the frame's expected votes (or came too often)", record));
    end
    expected_votes[record] -= 1;
    if (votes_received == 0) begin
      first_vote_cycle = cycle;
    end
    votes_received += 1;
    vote_times[record[4:1]].push_back(cycle);
  endtask

  task automatic take_marker(input logic [63:0] record);
    logic [63:0] header;
    logic [63:0] counts;
    int          conflicts_rule;
    int          measure;
    int          tag;
    longint      conflicts;
    real         rate;
    int          lanes_seen;

    if (frame_index >= frame_total) begin
      fail($sformatf("marker %016h after the last frame", record));
    end
    header = expected[frame_base[frame_index]];
    counts = expected[frame_base[frame_index] + 1];
    conflicts = longint'(record[47:16]);
    conflicts_rule = int'(header[35:34]);
    measure = int'(header[39:36]);
    tag = int'(header[47:40]);

    if (header[33]) begin
      fail("marker of a frame that the reset should have cut");
    end
    if (record[15:2] != '0 || record[63:48] != '0) begin
      fail($sformatf("marker %016h has reserved bits set", record));
    end
    if (record[1] != header[32]) begin
      fail($sformatf("marker flush bit %0d, expected %0d", record[1], header[32]));
    end
    if (votes_received != votes_expected) begin
      fail($sformatf("marker after %0d of %0d votes", votes_received, votes_expected));
    end
    if (conflicts_rule == 1 && conflicts != 0) begin
      fail($sformatf("%0d bank conflicts where the forest makes none", conflicts));
    end
    if (conflicts_rule == 2 && conflicts == 0) begin
      fail("no bank conflict where the forest forces them");
    end
    if (conflicts_rule == CONFLICTS_EXACT && conflicts != longint'(header[63:48])) begin
      fail($sformatf("%0d bank conflicts, expected exactly %0d", conflicts, header[63:48]));
    end
    // Each cycle at most every probe port can lose once.
    if (conflicts > 2 * LANES * (cycle - open_cycle[frame_index])) begin
      fail($sformatf("%0d bank conflicts in %0d cycles", conflicts, cycle - open_cycle[frame_index]));
    end
    total_conflicts += conflicts;
    $display("frame %0d: %0d votes, %0d pixels, %0d conflicts, marker at cycle %0d%s",
             frame_index, votes_received, counts[31:0], conflicts, cycle, record[1] ? ", flushed" : "");

    // Measurements
    if (measure == MEASURE_LANE_RATE) begin
      rate = 0.0;
      lanes_seen = 0;
      for (int joint = 0; joint < 16; joint++) begin
        if (vote_times[joint].size() >= 64) begin
          rate += lane_rate(joint);
          lanes_seen += 1;
        end
      end
      if (lanes_seen != LANES) begin
        fail($sformatf("%0d lanes gave enough votes to measure, expected %0d", lanes_seen, LANES));
      end
      $display("frame %0d: %0.4f cycles a pixel in each lane, middle half of the frame", frame_index, rate / real'(LANES));
      lane_rate_sum += rate / real'(LANES);
      lane_rate_frames += 1;
    end
    if (measure == MEASURE_LATENCY) begin
      if (votes_received == 0) begin
        fail("latency frame without a vote");
      end
      $display("frame %0d: depth %0d, first vote %0d cycles after the last word",
               frame_index, tag, first_vote_cycle - close_cycle[frame_index]);
      if (latency_min[tag] < 0 || first_vote_cycle - close_cycle[frame_index] < latency_min[tag]) begin
        latency_min[tag] = first_vote_cycle - close_cycle[frame_index];
      end
    end
    if (measure == MEASURE_FRAME_TIME) begin
      if (previous_marker_cycle < 0) begin
        fail("frame time without a previous marker");
      end
      measured_cycles += cycle - previous_marker_cycle;
      measured_pixels += longint'(counts[31:0]);
      measured_conflicts += conflicts;
    end

    previous_marker_cycle = cycle;
    frame_index += 1;
    open_frame();
  endtask

  // MONITOR
  // Outputs are sampled at the falling edge, where they hold the state after the
  // rising edge, and the bench's inputs change there for the next rising edge.
  task automatic monitor();
    if (!reset_acted) begin
      return;
    end

    if ($isunknown({leaf_valid, bcast_credit, status_idle, status_error})) begin
      fail("unknown control output after reset");
    end

    if (!rst_n) begin
      if (reset_cycles >= 2 && (leaf_valid || bcast_credit)) begin
        fail("record or credit while the engine is in reset");
      end
      return;
    end

    // Broadcast credits
    if (bcast_credit) begin
      if (bcast_credits == BCAST_DEPTH) begin
        fail("broadcast credit returned with no word outstanding");
      end
      bcast_credits += 1;
    end

    // Leaf records
    if (leaf_valid) begin
      if ($isunknown(leaf_data)) begin
        fail("unknown leaf record");
      end
      if (leaf_credits == 0) begin
        fail("leaf record sent without a credit");
      end
      leaf_credits -= 1;
      leaf_occupancy += 1;
      if (leaf_data[0]) begin
        take_marker(leaf_data);
      end else begin
        take_vote(leaf_data);
      end
    end

    // Status
    if (status_error && !error_allowed) begin
      fail("status_error without a refused load");
    end
    if (!status_error && error_allowed && cycle >= error_due_cycle) begin
      fail("status_error low after a refused load");
    end
    if (status_idle && frame_index < frames_closed && cycle > last_word_cycle + STATUS_LAG) begin
      fail("status_idle high while a frame's marker is still due");
    end
  endtask

  // LEAF CREDIT RETURN
  task automatic return_leaf_credit();
    bit give;
    leaf_credit = 1'b0;
    if (!rst_n) begin
      return;
    end
    if (credit_mode_left > 0) begin
      credit_mode_left -= 1;
      if (credit_mode_left == 0) begin
        credit_mode = CREDIT_PROMPT;
      end
    end
    case (credit_mode)
      CREDIT_PROMPT: give = (next_random() % 8) != 0;
      CREDIT_SLOW:   give = (next_random() % 6) == 0;
      CREDIT_HOLD:   give = 1'b0;
      CREDIT_BURSTS: begin
        burst_phase = (burst_phase + 1) % 1600;
        give = burst_phase >= 1500;
      end
      default: fail($sformatf("unknown credit mode %0d", credit_mode));
    endcase
    if (give && leaf_occupancy > 0) begin
      leaf_credit = 1'b1;
      leaf_occupancy -= 1;
      leaf_credits += 1;
    end
  endtask

  // DRIVER
  function automatic bit engine_settled();
    return frame_index == frames_closed && bcast_credits == BCAST_DEPTH && leaf_occupancy == 0
        && status_idle && cycle > last_word_cycle + STATUS_LAG;
  endfunction

  task automatic waited(input string what);
    if (cycle - wait_start > WAIT_LIMIT) begin
      fail($sformatf("time-out waiting for %s", what));
    end
  endtask

  task automatic finish_run();
    real figure;
    if (frame_index != frame_total) begin
      fail($sformatf("run ended after %0d of %0d frames", frame_index, frame_total));
    end
    if (lane_rate_frames > 0) begin
      $display("FIGURE ideal_cycles_per_pixel %0.3f", lane_rate_sum / real'(lane_rate_frames));
    end
    if (latency_min[1] >= 0 || latency_min[12] >= 0) begin
      if (latency_min[1] < 0 || latency_min[12] < 0) begin
        fail("loop latency measured at one depth only");
      end
      figure = real'(latency_min[12] - latency_min[1]) / 11.0;
      $display("leaf latency %0d cycles at depth 1, %0d at depth 12", latency_min[1], latency_min[12]);
      $display("FIGURE loop_cycles %0.2f", figure);
    end
    if (measured_pixels > 0) begin
      figure = real'(measured_cycles) / real'(measured_pixels);
      if (test_name == "workload") begin
        $display("FIGURE cycles_per_pixel %0.2f", figure);
        $display("FIGURE conflicts %0d", measured_conflicts);
        $display("FIGURE conflicts_per_pixel %0.3f", real'(measured_conflicts) / real'(measured_pixels));
      end else begin
        $display("FIGURE %s_cycles_per_pixel %0.2f", test_name, figure);
        $display("FIGURE %s_conflicts %0d", test_name, measured_conflicts);
      end
    end
    $display("engine bench: %0d cycles, %0d bank conflicts in all", cycle, total_conflicts);
    $display("BENCH PASS");
    $finish;
  endtask

  task automatic drive();
    logic [255:0] entry;
    logic [7:0]   op;
    logic [55:0]  argument;
    bit           busy;

    bcast_valid = 1'b0;
    load_valid = 1'b0;

    // Reset in progress
    if (!rst_n) begin
      if (reset_cycles >= int'(script[pc][223:192])) begin
        rst_n = 1'b1;
        reset_cycles = 0;
        bcast_credits = BCAST_DEPTH;
        leaf_credits = LEAF_DEPTH;
        leaf_occupancy = 0;
        error_allowed = 1'b0;
        last_word_cycle = cycle;
        pc += 1;
      end else begin
        return;
      end
    end

    forever begin
      if (pc != wait_pc) begin
        wait_pc = pc;
        wait_start = cycle;
      end
      entry = script[pc];
      op = entry[255:248];
      argument = entry[247:192];
      if ($isunknown(entry)) begin
        fail($sformatf("script entry %0d unreadable", pc));
      end

      case (op)
        OP_HEADER: begin
          cycle_limit = longint'(argument);
          if (int'(entry[31:0]) != frame_total) begin
            fail("script and expected frames disagree");
          end
          pc += 1;
        end

        OP_WORD: begin
          if (gap_left > 0) begin
            gap_left -= 1;
            return;
          end
          if (random_gaps && (next_random() % 3) == 0) begin
            if ((next_random() % 64) == 0) begin
              gap_left = 100;
            end
            return;
          end
          if (bcast_credits == 0) begin
            return;
          end
          bcast_valid = 1'b1;
          bcast_data = entry[191:0];
          bcast_credits -= 1;
          if (bcast_credits == 0) begin
            bcast_full_seen = 1'b1;
          end
          last_word_cycle = cycle;
          if (!frame_open) begin
            open_cycle[frames_closed] = cycle;
            frame_open = 1'b1;
          end
          if (entry[154] || entry[155]) begin
            close_cycle[frames_closed] = cycle;
            frames_closed += 1;
            frame_open = 1'b0;
          end
          pc += 1;
          return;
        end

        OP_LOAD: begin
          busy = argument[0];
          if (busy && status_idle) begin
            fail("a load meant to be refused met an idle engine");
          end
          if (!busy && !status_idle) begin
            fail("a load meant to be taken met a busy engine");
          end
          if (busy) begin
            if (!error_allowed) begin
              error_due_cycle = cycle + STATUS_LAG;
            end
            error_allowed = 1'b1;
          end
          load_valid = 1'b1;
          load_data = entry[47:0];
          pc += 1;
          return;
        end

        OP_GAP: begin
          if (gap_left == 0) begin
            gap_left = int'(argument[31:0]);
          end
          gap_left -= 1;
          if (gap_left == 0) begin
            pc += 1;
          end
          return;
        end

        OP_WAIT_FRAMES: begin
          if (frame_index < int'(argument[31:0])) begin
            waited("frames");
            return;
          end
          pc += 1;
        end

        OP_WAIT_IDLE: begin
          if (!engine_settled()) begin
            waited("the engine to settle");
            return;
          end
          pc += 1;
        end

        OP_WAIT_VOTES: begin
          if (frame_index < int'(argument[55:32])
              || (frame_index == int'(argument[55:32]) && votes_received < int'(argument[31:0]))) begin
            waited("votes");
            return;
          end
          pc += 1;
        end

        OP_CHECK: begin
          if (argument[0] && status_idle != argument[1]) begin
            fail($sformatf("status_idle is %0d, expected %0d", status_idle, argument[1]));
          end
          if (argument[2] && status_error != argument[3]) begin
            fail($sformatf("status_error is %0d, expected %0d", status_error, argument[3]));
          end
          pc += 1;
        end

        OP_CREDIT_MODE: begin
          credit_mode = int'(argument[7:0]);
          credit_mode_left = longint'(argument[55:8]);
          burst_phase = 0;
          pc += 1;
        end

        OP_BCAST_MODE: begin
          random_gaps = argument[0];
          pc += 1;
        end

        OP_EXPECT_FULL: begin
          if (!bcast_full_seen) begin
            fail("the broadcast FIFO never filled");
          end
          bcast_full_seen = 1'b0;
          pc += 1;
        end

        // Credits back once the write rule has stopped the window
        OP_CREDITS_HELD: begin
          if (bcast_credits > int'(argument[31:0])) begin
            fail($sformatf("broadcast credit counter at %0d, at most %0d allowed", bcast_credits, argument[31:0]));
          end
          pc += 1;
        end

        OP_WAIT_CREDITS: begin
          if (bcast_credits != BCAST_DEPTH) begin
            if (cycle - wait_start > longint'(argument[31:0])) begin
              fail($sformatf("broadcast credits still out %0d cycles into the wait", argument[31:0]));
            end
            return;
          end
          $display("broadcast credits back %0d cycles into the wait, at most %0d allowed",
                   cycle - wait_start, argument[31:0]);
          pc += 1;
        end

        OP_EXTRA_CREDIT: begin
          if (leaf_occupancy != 0 || leaf_credits != LEAF_DEPTH) begin
            waited("a full leaf credit counter");
            return;
          end
          // The pulse meets a full counter, so the engine must ignore it.
          leaf_credit = 1'b1;
          pc += 1;
          return;
        end

        OP_RESET: begin
          if (frame_index >= frame_total || !expected[frame_base[frame_index]][33]) begin
            if (frame_index != frames_closed) begin
              fail("reset while a frame that must finish is open");
            end
          end else begin
            if (frames_closed != frame_index) begin
              fail("reset after the cut frame was closed");
            end
            $display("frame %0d: cut by the reset after %0d of %0d votes", frame_index, votes_received, votes_expected);
            frames_closed += 1;
            frame_index += 1;
            open_frame();
          end
          rst_n = 1'b0;
          reset_cycles = 0;
          gap_left = 0;
          frame_open = 1'b0;
          previous_marker_cycle = -1;
          return;
        end

        OP_END: begin
          finish_run();
          return;
        end

        default: begin
          fail($sformatf("unknown script operation %02h", op));
        end
      endcase
    end
  endtask

  // MAIN LOOP
  initial begin
    rst_n = 1'b0;
    bcast_valid = 1'b0;
    bcast_data = '0;
    load_valid = 1'b0;
    load_data = '0;
    leaf_credit = 1'b0;

    cycle = 0;
    cycle_limit = 1000000;
    reset_cycles = 0;
    reset_acted = 1'b0;
    bcast_credits = BCAST_DEPTH;
    bcast_full_seen = 1'b0;
    leaf_credits = LEAF_DEPTH;
    leaf_occupancy = 0;
    credit_mode = CREDIT_PROMPT;
    credit_mode_left = 0;
    burst_phase = 0;
    random_gaps = 1'b0;
    gap_left = 0;
    frame_index = 0;
    frames_closed = 0;
    frame_open = 1'b0;
    last_word_cycle = 0;
    previous_marker_cycle = -1;
    error_allowed = 1'b0;
    error_due_cycle = 0;
    for (int depth = 0; depth < 13; depth++) begin
      latency_min[depth] = -1;
    end
    lane_rate_sum = 0.0;
    lane_rate_frames = 0;
    measured_cycles = 0;
    measured_pixels = 0;
    measured_conflicts = 0;
    total_conflicts = 0;
    pc = 0;
    wait_pc = -1;
    wait_start = 0;

    #1;
    random_state = 32'h9E3779B9 ^ seed;
    open_frame();
    $display("engine bench: run %s, %0d frames, seed %0d, period %0.3f ns", test_name, frame_total, seed, period_ns);

    // First reset, from whatever state the DUT starts in
    repeat (FIRST_RESET) begin
      @(negedge clk);
      cycle += 1;
      if (reset_cycles >= 1) begin
        reset_acted = 1'b1;
      end
      reset_cycles += 1;
      monitor();
    end
    rst_n = 1'b1;
    reset_cycles = 0;

    forever begin
      @(negedge clk);
      cycle += 1;
      if (!rst_n) begin
        reset_cycles += 1;
      end
      if (cycle > cycle_limit) begin
        fail("watchdog: the run took too many cycles");
      end
      monitor();
      return_leaf_credit();
      drive();
    end
  end

endmodule
