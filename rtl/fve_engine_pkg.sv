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
  localparam int SLICES            = 4;   // crossbar slices, one per channel of bank pins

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
    logic [1:0]        block;   // line div 12
    logic [3:0]        low;     // line mod 12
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

  // CROSSBAR SLICES
  // Each row holds three back-to-back bank pairs (banks 6r to 6r+5), so the
  // pins face four channels: banks 0 and 6, 1, 2, 7 and 8, 3, 4, 9 and 10,
  // 5 and 11. Each channel has its own slice of the crossbar.
  function automatic int bank_slice(input int bank);
    return ((bank % 6) + 1) / 2;
  endfunction

  // WINDOW MAPPING
  // Word w of line n lives in bank (n + 5w) mod 12 at address
  // 64 x ((n div 12) mod 4) + w. Every unit keeps its line as block
  // (n div 12) and low part (n mod 12), so the bank is low + 5w, modulo 12.
  // A probe line is 12 x block + low + shift; the shift moves it by whole
  // blocks and a remainder. Each part is a small table, and the probe's bank
  // comes out one-hot.
  function automatic logic signed [2:0] shifted_blocks(input logic signed [6:0] low_shifted);
    logic signed [2:0] blocks;
    blocks = '0;
    for (int value = -23; value <= 34; value++) begin
      if (low_shifted == 7'(value)) begin
        blocks = 3'((value + 24) / 12 - 2);
      end
    end
    return blocks;
  endfunction

  function automatic logic [11:0] shifted_remainder(input logic signed [6:0] low_shifted);
    logic [11:0] remainder;
    remainder = '0;
    for (int value = -23; value <= 34; value++) begin
      if (low_shifted == 7'(value)) begin
        remainder[(value + 24) % 12] = 1'b1;
      end
    end
    return remainder;
  endfunction

  function automatic logic [11:0] word_steps(input logic [5:0] word);
    logic [11:0] step;
    step = '0;
    for (int value = 0; value < 64; value++) begin
      if (word == 6'(value)) begin
        step[(5 * value) % 12] = 1'b1;
      end
    end
    return step;
  endfunction

  function automatic logic [3:0] word_step(input logic [5:0] word);
    return 4'((int'(word) * 5) % 12);
  endfunction

  // One-hot of (first + second) mod 12, both one-hot
  function automatic logic [11:0] bank_rotate(input logic [11:0] first, input logic [11:0] second);
    logic [11:0] select;
    select = '0;
    for (int bank = 0; bank < 12; bank++) begin
      for (int part = 0; part < 12; part++) begin
        select[bank] = select[bank] | (first[part] & second[(bank - part + 12) % 12]);
      end
    end
    return select;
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
