// Dispatcher that releases written lines to the lanes, pixel by pixel, with reciprocal and 3D point.
module fve_dispatch
  import fve_engine_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // configuration
  input  logic [9:0]            frame_width,
  input  logic [1:0][9:0]       cx,
  input  logic [1:0][8:0]       cy,
  input  logic [1:0][15:0]      inv_fx,
  input  logic [1:0][15:0]      inv_fy,

  // written lines and frame ends
  input  logic                  line_push,
  input  line_info_t            line_info,
  output logic                  line_room,
  input  logic                  end_push,
  input  frame_end_t            end_info,
  output logic                  end_room,
  output logic [5:0]            retire_line,

  // centre word reads
  output logic                  centre_valid,
  output logic [3:0]            centre_bank,
  output logic [7:0]            centre_address,
  input  logic                  centre_served,
  input  logic [127:0]          centre_word,

  // pixels to the lanes
  output logic                  pixel_push,
  output pixel_t                pixel_out,
  input  logic [LANES-1:0]      pixel_room,
  input  logic [LANES-1:0]      lane_pending,
  input  logic [LANES-1:0][5:0] lane_distance,
  input  logic [LANES-1:0]      lane_busy,

  // end-of-frame marker
  output logic                  marker_request,
  output logic                  marker_flush,
  input  logic                  marker_queued,

  output logic                  busy
);

  // LINE QUEUE
  line_info_t line_queue [LINE_QUEUE_DEPTH];
  logic [4:0] line_read;
  logic [4:0] line_write;
  logic [5:0] line_count;
  logic       line_pop;
  line_info_t line_head;

  always_ff @(posedge clk) begin
    if (line_push) begin
      line_queue[line_write] <= line_info;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_read  <= '0;
      line_write <= '0;
      line_count <= '0;
    end else begin
      if (line_push) begin
        line_write <= line_write + 5'd1;
      end
      if (line_pop) begin
        line_read <= line_read + 5'd1;
      end
      line_count <= line_count + 6'(line_push) - 6'(line_pop);
    end
  end

  // The receiver's push lags its room check by a cycle, so one entry is kept spare.
  assign line_room = line_count < 6'(LINE_QUEUE_DEPTH - 1);

  // The head is registered. It is not read in the cycle after a pop or after
  // a push into an empty queue, when the register still holds the old entry.
  logic line_waiting;

  always_ff @(posedge clk) begin
    line_head <= line_queue[line_read];
    if (!rst_n) begin
      line_waiting <= 1'b0;
    end else begin
      line_waiting <= (line_count != 6'd0) && !line_pop;
    end
  end

  // RELEASE LINE
  // Lines written in full, counted as the line queue takes them. A line cut by
  // a flush is counted on the same edge that its flush reaches the end queue,
  // so it can never release a pixel of the flushed frame.
  logic [5:0] release_line;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_line <= '0;
    end else if (line_push && !line_info.no_line) begin
      release_line <= line_next(release_line);
    end
  end

  // FRAME END QUEUE
  frame_end_t end_queue [END_QUEUE_DEPTH];
  logic [1:0] end_read;
  logic [1:0] end_write;
  logic [2:0] end_count;
  logic       end_pop;
  frame_end_t end_head;
  logic       end_known;
  logic       end_flushed;

  always_ff @(posedge clk) begin
    if (end_push) begin
      end_queue[end_write] <= end_info;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      end_read  <= '0;
      end_write <= '0;
      end_count <= '0;
    end else begin
      if (end_push) begin
        end_write <= end_write + 2'd1;
      end
      if (end_pop) begin
        end_read <= end_read + 2'd1;
      end
      end_count <= end_count + 3'(end_push) - 3'(end_pop);
    end
  end

  assign end_head    = end_queue[end_read];
  assign end_room    = end_count < 3'(END_QUEUE_DEPTH - 1);
  assign end_known   = (end_count != 3'd0);
  assign end_flushed = end_known && end_head.flush;

  // MULTIPLIER
  // k x d with k of 27 bits, in three stages: nine radix-4 rows of d times
  // k, four carry-save levels down to two rows, then their sum. The +1 of a
  // negative row rides in the next row's empty low bits; the top digit of
  // the unsigned d is never negative.
  localparam int DIGITS = 9;

  typedef logic [42:0] term_t;

  typedef struct packed {
    term_t sum;
    term_t carry;
  } saved_t;

  function automatic saved_t carry_save(input term_t first, input term_t second, input term_t third);
    saved_t saved;
    saved.sum   = first ^ second ^ third;
    saved.carry = ((first & second) | (first & third) | (second & third)) << 1;
    return saved;
  endfunction

  function automatic term_t [DIGITS-1:0] product_rows(input logic signed [26:0] k, input logic [15:0] d);
    logic [18:0]        bits;
    logic [2:0]         group;
    logic [28:0]        multiple;
    logic [DIGITS-1:0]  negative;
    term_t [DIGITS-1:0] rows;
    bits = {2'b00, d, 1'b0};
    for (int digit = 0; digit < DIGITS; digit++) begin
      group = bits[2 * digit +: 3];
      case (group)
        3'b001, 3'b010, 3'b101, 3'b110: multiple = {{2{k[26]}}, k};
        3'b011, 3'b100:                 multiple = {k[26], k, 1'b0};
        default:                        multiple = '0;
      endcase
      negative[digit] = group[2] && (group != 3'b111);
      if (negative[digit]) begin
        multiple = ~multiple;
      end
      rows[digit] = term_t'({{14{multiple[28]}}, multiple}) << (2 * digit);
      if (digit > 0) begin
        rows[digit][2 * digit - 2] = negative[digit - 1];
      end
    end
    return rows;
  endfunction

  logic signed [26:0]      multiply_a;
  logic [15:0]             multiply_b;
  term_t [DIGITS-1:0]      product_row;
  saved_t                  product_saved;
  logic signed [42:0]      product;
  logic                    multiply_issue;
  logic signed [26:0]      issue_a;
  logic [15:0]             issue_b;

  always_ff @(posedge clk) begin
    saved_t level_one [3];
    saved_t level_two [2];
    saved_t level_three;
    if (multiply_issue) begin
      multiply_a <= issue_a;
      multiply_b <= issue_b;
    end
    product_row <= product_rows(multiply_a, multiply_b);

    for (int group = 0; group < 3; group++) begin
      level_one[group] = carry_save(product_row[3 * group], product_row[3 * group + 1], product_row[3 * group + 2]);
    end
    level_two[0]  = carry_save(level_one[0].sum, level_one[0].carry, level_one[1].sum);
    level_two[1]  = carry_save(level_one[1].carry, level_one[2].sum, level_one[2].carry);
    level_three   = carry_save(level_two[0].sum, level_two[0].carry, level_two[1].sum);
    product_saved <= carry_save(level_three.sum, level_three.carry, level_two[1].carry);

    product <= product_saved.sum + product_saved.carry;
  end

  function automatic logic signed [15:0] saturate_point(input logic signed [42:0] value);
    logic signed [18:0] shifted;
    shifted = 19'(value >>> 24);
    if (shifted > 19'sd32767) begin
      return 16'sh7fff;
    end
    if (shifted < -19'sd32768) begin
      return 16'sh8000;
    end
    return shifted[15:0];
  endfunction

  logic signed [15:0] product_point;

  assign product_point = saturate_point(product);

  // CENTRE WORD
  // The word shifts down by a pixel as each pixel is done, so the current
  // pixel's depth is always its low 16 bits.
  logic [127:0]      word_depth;
  logic              pixel_advance;
  logic [7:0]        pixel_valid;
  logic [7:0][15:0]  quotient;
  logic [7:0][16:0]  remainder;
  logic [7:0][9:0]   low_difference;   // bit 9 is the borrow

  fve_gated_register #(
    .WIDTH (128)
  ) u_word (
    .clk         (clk),
    .enable      (centre_served || pixel_advance),
    .test_enable (scan_en),
    .d           (centre_served ? centre_word : {16'd0, word_depth[127:16]}),
    .q           (word_depth)
  );

  // STATE
  typedef enum logic [3:0] {
    IDLE,
    SETUP,
    READ,
    READ_WAIT,
    DIVIDE,
    PIXEL,
    PIXEL_Y,
    PIXEL_WAIT,
    PIXEL_WAIT_MORE,
    PIXEL_X,
    PIXEL_OUT,
    WORD_DONE,
    DRAIN,
    MARKER
  } state_t;

  state_t             state;
  logic [2:0]         step;
  logic [4:0]         divide_step;
  logic [5:0]         dispatch_line;
  logic [1:0]         dispatch_block;   // dispatch line div 12
  logic [3:0]         dispatch_low;     // dispatch line mod 12
  logic [5:0]         word;
  logic [2:0]         pixel;
  logic               lanes_busy;

  // line constants
  logic               line_sensor;
  logic [8:0]         line_y;
  logic [5:0]         line_last_word;
  logic               line_frame_end;
  logic [4:0]         line_up;
  logic [4:0]         line_down;
  logic signed [26:0] k_x;
  logic signed [26:0] k_y;
  logic signed [15:0] point_x;

  logic [15:0]        depth;
  logic [15:0]        inverse_x;
  logic [15:0]        inverse_y;
  logic               releasable;
  logic               all_room;

  assign depth      = word_depth[15:0];
  assign inverse_x  = inv_fx[line_sensor];
  assign inverse_y  = inv_fy[line_sensor];
  assign releasable = end_known || (line_distance(release_line, dispatch_line) >= 6'd24);
  assign all_room   = &pixel_room;

  function automatic logic [4:0] lines_to_edge(input logic signed [9:0] lines);
    if (lines < 0) begin
      return 5'd0;
    end
    if (lines > 10'sd23) begin
      return 5'd23;
    end
    return lines[4:0];
  endfunction

  function automatic logic signed [6:0] columns_to_edge(input logic [9:0] width, input logic [8:0] x);
    logic signed [10:0] columns;
    columns = $signed({1'b0, width}) - 11'sd1 - $signed({2'b00, x});
    if (columns > 11'sd63) begin
      return 7'sd63;
    end
    if (columns < -11'sd64) begin
      return -7'sd64;
    end
    return columns[6:0];
  endfunction

  // Operands for the multiplier in each state.
  always_comb begin
    multiply_issue = 1'b0;
    issue_a        = k_x;
    issue_b        = depth;
    case (state)
      IDLE: begin
        multiply_issue = 1'b1;
        issue_a        = -27'(cx[line_head.sensor]);
        issue_b        = inv_fx[line_head.sensor];
      end
      SETUP: begin
        multiply_issue = (step == 3'd0);
        issue_a        = 27'($signed({1'b0, line_y}) - $signed({1'b0, cy[line_sensor]}));
        issue_b        = inverse_y;
      end
      PIXEL: begin
        multiply_issue = pixel_valid[0];
        issue_a        = k_x;
        issue_b        = depth;
      end
      PIXEL_Y: begin
        multiply_issue = 1'b1;
        issue_a        = k_y;
        issue_b        = depth;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state          <= IDLE;
      step           <= '0;
      divide_step    <= '0;
      dispatch_line  <= '0;
      dispatch_block <= '0;
      dispatch_low   <= '0;
      word           <= '0;
      pixel          <= '0;
      centre_valid   <= 1'b0;
      pixel_push     <= 1'b0;
      marker_request <= 1'b0;
      marker_flush   <= 1'b0;
    end else begin
      centre_valid <= 1'b0;
      pixel_push   <= 1'b0;
      step         <= step + 3'd1;

      case (state)
        IDLE: begin
          if (line_waiting) begin
            if (line_head.no_line) begin
              state <= DRAIN;
              step  <= '0;
            end else if (end_flushed) begin
              dispatch_line  <= line_next(dispatch_line);
              dispatch_low   <= (dispatch_low == 4'd11) ? 4'd0 : dispatch_low + 4'd1;
              dispatch_block <= (dispatch_low == 4'd11) ? dispatch_block + 2'd1 : dispatch_block;
              if (line_head.frame_end) begin
                state <= DRAIN;
                step  <= '0;
              end
            end else if (releasable) begin
              state <= SETUP;
              step  <= '0;
              word  <= '0;
            end
          end
        end

        SETUP: begin
          if (step == 3'd4) begin
            state <= READ;
          end
        end

        READ: begin
          centre_valid <= 1'b1;
          state        <= READ_WAIT;
        end

        // The crossbar holds the read until a bank takes it.
        READ_WAIT: begin
          if (centre_served) begin
            state       <= DIVIDE;
            divide_step <= '0;
          end
        end

        DIVIDE: begin
          divide_step <= divide_step + 5'd1;
          if (divide_step == 5'd31) begin
            state <= PIXEL;
            pixel <= '0;
          end
        end

        PIXEL: begin
          if (pixel_valid[0]) begin
            state <= PIXEL_Y;
          end else begin
            pixel <= pixel + 3'd1;
            if (pixel == 3'd7) begin
              state <= WORD_DONE;
            end
          end
        end

        PIXEL_Y: begin
          state <= PIXEL_WAIT;
        end

        PIXEL_WAIT: begin
          state <= PIXEL_WAIT_MORE;
        end

        PIXEL_WAIT_MORE: begin
          state <= PIXEL_X;
        end

        PIXEL_X: begin
          state <= PIXEL_OUT;
        end

        PIXEL_OUT: begin
          if (all_room) begin
            pixel_push <= 1'b1;
            pixel      <= pixel + 3'd1;
            state      <= (pixel == 3'd7) ? WORD_DONE : PIXEL;
          end
        end

        // A released line is dispatched in full, even once its frame is flushed.
        WORD_DONE: begin
          if (word == line_last_word) begin
            dispatch_line  <= line_next(dispatch_line);
            dispatch_low   <= (dispatch_low == 4'd11) ? 4'd0 : dispatch_low + 4'd1;
            dispatch_block <= (dispatch_low == 4'd11) ? dispatch_block + 2'd1 : dispatch_block;
            if (line_frame_end) begin
              state <= DRAIN;
              step  <= '0;
            end else begin
              state <= IDLE;
            end
          end else begin
            word  <= word + 6'd1;
            state <= READ;
          end
        end

        // Every lane must finish the frame before its marker is queued.
        DRAIN: begin
          if (step == 3'd3) begin
            step <= step;
            if (!lanes_busy) begin
              state          <= MARKER;
              marker_request <= 1'b1;
              marker_flush   <= end_head.flush;
            end
          end
        end

        MARKER: begin
          if (marker_queued) begin
            marker_request <= 1'b0;
            state          <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign line_pop = (state == IDLE && line_waiting
                     && (line_head.no_line || end_flushed))
                 || (state == WORD_DONE && word == line_last_word);
  assign end_pop  = (state == MARKER && marker_queued);

  // line constants, latched when the line starts and completed in SETUP
  logic       line_end_known;
  logic [8:0] line_last_line;

  always_ff @(posedge clk) begin
    if (state == IDLE && line_waiting) begin
      line_sensor    <= line_head.sensor;
      line_y         <= line_head.line;
      line_last_word <= line_head.last_word;
      line_frame_end <= line_head.frame_end;
      line_end_known <= end_known;
      line_last_line <= end_head.last_line;
    end
    if (state == SETUP && step == 3'd0) begin
      line_up <= lines_to_edge($signed({1'b0, line_y}));
      if (line_end_known) begin
        line_down <= lines_to_edge($signed({1'b0, line_last_line}) - $signed({1'b0, line_y}));
      end else begin
        line_down <= 5'd23;
      end
    end
    if (state == SETUP && step == 3'd3) begin
      k_x <= product[26:0];
    end
    if (state == SETUP && step == 3'd4) begin
      k_y <= product[26:0];
    end
    if (pixel_advance) begin
      k_x <= k_x + 27'(inverse_x);
    end
    if (state == PIXEL_X) begin
      point_x <= product_point;
    end
  end

  assign pixel_advance = (state == PIXEL && !pixel_valid[0]) || (state == PIXEL_OUT && all_room);

  // Valid flags of the word's pixels, taken at the start of the division and
  // shifted with the word.
  always_ff @(posedge clk) begin
    for (int lane_pixel = 0; lane_pixel < 8; lane_pixel++) begin
      if (state == DIVIDE && divide_step == 5'd0) begin
        pixel_valid[lane_pixel] <= (word_depth[16 * lane_pixel +: 16] != 16'd0);
      end else if (pixel_advance) begin
        pixel_valid[lane_pixel] <= (lane_pixel == 7) ? 1'b0 : pixel_valid[lane_pixel + 1];
      end
    end
  end

  // DIVIDERS
  // floor(2^24 / d) by restoring division for all eight pixels, a quotient
  // bit every two cycles: the low nine bits of the trial difference first,
  // then the high bits with their borrow and the choice.
  always_ff @(posedge clk) begin
    for (int lane_pixel = 0; lane_pixel < 8; lane_pixel++) begin
      logic [16:0] shifted;
      logic [16:0] divisor;
      logic [8:0]  high_difference;
      shifted = {remainder[lane_pixel][15:0], 1'b0};
      divisor = {1'b0, word_depth[16 * lane_pixel +: 16]};
      high_difference = {1'b0, shifted[16:9]} - {1'b0, divisor[16:9]} - 9'(low_difference[lane_pixel][9]);
      if (state == READ_WAIT) begin
        remainder[lane_pixel] <= 17'd256;
        quotient[lane_pixel]  <= '0;
      end else if (state == DIVIDE && !divide_step[0]) begin
        low_difference[lane_pixel] <= {1'b0, shifted[8:0]} - {1'b0, divisor[8:0]};
      end else if (state == DIVIDE) begin
        if (!high_difference[8]) begin
          remainder[lane_pixel] <= {high_difference[7:0], low_difference[lane_pixel][8:0]};
          quotient[lane_pixel]  <= {quotient[lane_pixel][14:0], 1'b1};
        end else begin
          remainder[lane_pixel] <= shifted;
          quotient[lane_pixel]  <= {quotient[lane_pixel][14:0], 1'b0};
        end
      end else if (pixel_advance) begin
        quotient[lane_pixel] <= (lane_pixel == 7) ? 16'd0 : quotient[lane_pixel + 1];
      end
    end
  end

  // pixel record
  always_ff @(posedge clk) begin
    if (state == PIXEL_OUT && all_room) begin
      pixel_out.recip   <= (depth <= 16'd256) ? 16'hffff : quotient[0];
      pixel_out.x       <= {word, pixel};
      pixel_out.up      <= line_up;
      pixel_out.down    <= line_down;
      pixel_out.right   <= columns_to_edge(frame_width, {word, pixel});
      pixel_out.line    <= dispatch_line;
      pixel_out.block   <= dispatch_block;
      pixel_out.low     <= dispatch_low;
      pixel_out.point.x <= point_x;
      pixel_out.point.y <= product_point;
      pixel_out.point.z <= depth;
    end
  end

  // CENTRE READ ADDRESS
  always_ff @(posedge clk) begin
    centre_bank    <= 4'((int'(dispatch_low) + int'(word_step(word))) % 12);
    centre_address <= {dispatch_block, word};
  end

  // RETIRE LINE
  // Every eighth cycle the lanes' oldest lines, taken relative to a steady
  // retire line, move it forward. Each lane's tree takes three registered
  // steps from the ring it saw in phase 0, and the dispatch line is sampled
  // in that same cycle, since pixels move from one to the other. The lanes
  // copy the retire line a cycle after it moves, so it is steady from phase 7
  // through phase 5.
  function automatic logic [6:0] older(input logic [6:0] first, input logic [6:0] second);
    if (!first[6]) begin
      return second;
    end
    if (!second[6]) begin
      return first;
    end
    return (first[5:0] <= second[5:0]) ? first : second;
  endfunction

  logic [2:0] phase;
  logic [5:0] dispatch_snapshot;
  logic [6:0] lane_oldest [2];

  always_comb begin
    lane_oldest[0] = '0;
    lane_oldest[1] = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_oldest[lane % 2] = older(lane_oldest[lane % 2], {lane_pending[lane], lane_distance[lane]});
    end
  end

  logic [6:0] lane_oldest_q [2];
  logic [5:0] dispatch_distance;
  logic [5:0] oldest;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase             <= '0;
      dispatch_snapshot <= '0;
      dispatch_distance <= '0;
      lane_oldest_q[0]  <= '0;
      lane_oldest_q[1]  <= '0;
      oldest            <= '0;
      retire_line       <= '0;
      lanes_busy        <= 1'b0;
    end else begin
      phase      <= phase + 3'd1;
      lanes_busy <= |lane_busy;
      if (phase == 3'd0) begin
        dispatch_snapshot <= dispatch_line;
      end
      if (phase == 3'd1) begin
        dispatch_distance <= line_distance(dispatch_snapshot, retire_line);
      end
      if (phase == 3'd3) begin
        lane_oldest_q[0] <= lane_oldest[0];
        lane_oldest_q[1] <= lane_oldest[1];
      end
      // The dispatch line always counts, so the result is always valid.
      if (phase == 3'd4) begin
        oldest <= 6'(older({1'b1, dispatch_distance}, older(lane_oldest_q[0], lane_oldest_q[1])));
      end
      if (phase == 3'd5) begin
        retire_line <= line_add(retire_line, oldest);
      end
    end
  end

  assign busy = (state != IDLE) || (line_count != 6'd0) || (end_count != 3'd0) || pixel_push;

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

  // The lanes' room is read a cycle before the push lands, so two pushes
  // must never be adjacent.
  a_line_room  : assert property (@(posedge clk) disable iff (!checking || rst_n !== 1'b1)
    line_push |-> line_count != 6'(LINE_QUEUE_DEPTH));
  a_end_room   : assert property (@(posedge clk) disable iff (!checking || rst_n !== 1'b1)
    end_push |-> end_count != 3'(END_QUEUE_DEPTH));
  a_push_apart : assert property (@(posedge clk) disable iff (!checking || rst_n !== 1'b1)
    pixel_push |=> !pixel_push);
  // The lanes sample their rings in phase 0 against their copy of the retire
  // line, which is a cycle late, so it may move only at the end of phase 5.
  a_retire     : assert property (@(posedge clk) disable iff (!checking || rst_n !== 1'b1)
    retire_line != $past(retire_line) |-> $past(phase) == 3'd5);

endmodule
