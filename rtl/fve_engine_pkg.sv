// Record formats, sizes and window mapping shared by the engine units.
package fve_engine_pkg;

  // SIZES
  localparam int WINDOW_LINES      = 48;
  localparam int BANKS             = 12;
  localparam int SLOTS             = 10;
  localparam int PIXEL_QUEUE_DEPTH = 4;   // per lane, filled by the dispatcher
  localparam int VOTE_QUEUE_DEPTH  = 4;   // per lane, in the leaf transmitter
  localparam int BCAST_DEPTH       = 8;   // broadcast FIFO, equal to the top's credits
  localparam int LEAF_CREDITS      = 8;   // top leaf FIFO for this engine
  localparam int LINE_QUEUE_DEPTH  = 32;  // written lines not yet dispatched
  localparam int END_QUEUE_DEPTH   = 4;   // frame ends not yet dispatched

  // BROADCAST WORD FIELDS KEPT BY THE ENGINE
  typedef struct packed {
    logic         flush;
    logic         frame_end;
    logic         line_end;
    logic         sensor;
    logic [8:0]   line;
    logic [5:0]   word;
    logic [127:0] depth;
  } bcast_word_t;

  // WRITTEN LINE AND FRAME END, AS PASSED TO THE DISPATCHER
  typedef struct packed {
    logic       no_line;     // a flush between lines ends the frame without a line
    logic       frame_end;
    logic       sensor;
    logic [8:0] line;
    logic [5:0] last_word;
  } line_info_t;

  typedef struct packed {
    logic       flush;
    logic [8:0] last_line;
  } frame_end_t;

  // MODEL RECORDS
  typedef struct packed {
    logic              right_leaf;
    logic              left_leaf;
    logic [7:0]        child;
    logic signed [13:0] threshold;
    logic signed [9:0] vy;
    logic signed [9:0] vx;
    logic signed [9:0] uy;
    logic signed [9:0] ux;
  } node_t;

  typedef struct packed {
    logic signed [15:0] offset_z;
    logic signed [15:0] offset_y;
    logic signed [15:0] offset_x;
    logic [10:0]        confidence;
    logic               background;
    logic [3:0]         joint;
  } leaf_t;

  typedef struct packed {
    logic signed [15:0] z;
    logic signed [15:0] y;
    logic signed [15:0] x;
  } point_t;

  // PIXEL AS QUEUED FOR THE LANES
  typedef struct packed {
    logic [15:0]       recip;
    logic [8:0]        x;
    logic [4:0]        up;      // min(y, 23)
    logic [4:0]        down;    // min(last line - y, 23)
    logic signed [6:0] right;   // frame width - 1 - x, clamped to -64..63
    logic [5:0]        line;    // window line, n mod 48
    point_t            point;
  } pixel_t;

  // PROBE REQUEST OF ONE PORT
  typedef struct packed {
    logic        valid;
    logic        replay;
    logic [11:0] bank;      // one-hot, so arbitration needs no decoder
    logic [7:0]  address;
    logic [2:0]  pixel;
  } probe_t;

  // WINDOW MAPPING
  function automatic logic [3:0] window_bank(input logic [5:0] line, input logic [5:0] word);
    logic [8:0] sum;
    sum = {3'b000, line} + ({3'b000, word} << 2) + {3'b000, word};
    return 4'(sum % 9'd12);
  endfunction

  function automatic logic [11:0] window_bank_select(input logic [5:0] line, input logic [5:0] word);
    return 12'd1 << window_bank(line, word);
  endfunction

  function automatic logic [7:0] window_address(input logic [5:0] line, input logic [5:0] word);
    logic [1:0] block;
    block = 2'(line / 6'd12);
    return {block, word};
  endfunction

  function automatic logic [5:0] line_next(input logic [5:0] line);
    return (line == 6'(WINDOW_LINES - 1)) ? 6'd0 : line + 6'd1;
  endfunction

  // (to - from) mod 48, both in 0..47
  function automatic logic [5:0] line_distance(input logic [5:0] to, input logic [5:0] from);
    logic [6:0] difference;
    difference = {1'b0, to} - {1'b0, from};
    if (difference[6]) begin
      difference = difference + 7'(WINDOW_LINES);
    end
    return difference[5:0];
  endfunction

  // (line + distance) mod 48, both in 0..47
  function automatic logic [5:0] line_add(input logic [5:0] line, input logic [5:0] distance);
    logic [6:0] sum;
    sum = {1'b0, line} + {1'b0, distance};
    if (sum >= 7'(WINDOW_LINES)) begin
      sum = sum - 7'(WINDOW_LINES);
    end
    return sum[5:0];
  endfunction

  // (line + offset) mod 48 for an offset of -23..23
  function automatic logic [5:0] line_offset(input logic [5:0] line, input logic signed [5:0] offset);
    logic signed [7:0] sum;
    sum = $signed({2'b00, line}) + 8'(offset);
    if (sum < 0) begin
      sum = sum + 8'sd48;
    end else if (sum >= 8'sd48) begin
      sum = sum - 8'sd48;
    end
    return sum[5:0];
  endfunction

  function automatic logic signed [15:0] saturate16(input logic signed [16:0] value);
    if (value > 17'sd32767) begin
      return 16'sh7fff;
    end
    if (value < -17'sd32768) begin
      return 16'sh8000;
    end
    return value[15:0];
  endfunction

endpackage
