// Frame ingest: geometry checks, word packing and the broadcast to the engines.
module fve_ingest (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         beat_valid,
  output logic         beat_ready,
  input  logic [63:0]  beat_data,
  input  logic         beat_sof,
  input  logic         beat_eol,
  input  logic         beat_eof,
  input  logic         beat_sensor,
  input  logic         beat_flush,
  input  logic         depth_in_idle,
  input  logic         cfg_run,
  input  logic [9:0]   cfg_frame_width,
  input  logic [8:0]   cfg_frame_height,
  input  logic [14:0]  cfg_depth_min,
  input  logic [14:0]  cfg_depth_max,
  output logic         bcast_valid,
  output logic [191:0] bcast_data,
  input  logic [3:0]   bcast_credit,
  output logic         ingest_in_frame,
  output logic         ingest_running,
  output logic         ingest_idle,
  output logic         geometry_error_pulse,
  output logic [2:0]   pixel_count_add
);

  localparam int CREDITS = 8;

  // BEAT REGISTER
  logic        b_valid;
  logic [63:0] b_depth;                    // invalid depths already zeroed
  logic [3:0]  b_pixel_valid;
  logic        b_sof;
  logic        b_eol;
  logic        b_eof;
  logic        b_sensor;
  logic        b_flush;
  logic        b_done;

  logic [63:0] zeroed_depth;
  logic [3:0]  zeroed_valid;

  always_comb begin
    for (int pixel = 0; pixel < 4; pixel++) begin
      logic [15:0] depth;
      depth = beat_data[16*pixel +: 16];
      zeroed_valid[pixel] = (depth != 16'd0) && (depth >= {1'b0, cfg_depth_min}) && (depth <= {1'b0, cfg_depth_max});
      zeroed_depth[16*pixel +: 16] = zeroed_valid[pixel] ? depth : 16'd0;
    end
  end

  assign beat_ready = !b_valid || b_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
    end else if (beat_ready) begin
      b_valid <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_ready && beat_valid) begin
      b_depth       <= zeroed_depth;
      b_pixel_valid <= zeroed_valid;
      b_sof         <= beat_sof;
      b_eol         <= beat_eol;
      b_eof         <= beat_eof;
      b_sensor      <= beat_sensor;
      b_flush       <= beat_flush;
    end
  end

  // FRAME STATE
  logic        in_frame;
  logic        running;
  logic        sensor;
  logic        first_pending;              // next word sent is the first of the frame
  logic [7:0]  beat_index;                 // beats taken in this line, saturating
  logic [9:0]  lines_done;                 // lines completed in this frame, saturating
  logic [63:0] low_depth;
  logic [3:0]  low_valid;

  logic        starting;
  logic        framed;
  logic        line_end;
  logic [7:0]  index;
  logic [10:0] line_pixels;
  logic [10:0] frame_lines;
  logic [8:0]  line_number;
  logic        width_error;
  logic        height_error;
  logic        outside_error;
  logic        sof_error;

  assign starting      = b_valid && !b_flush && b_sof && !in_frame;
  assign framed        = b_valid && !b_flush && (in_frame || b_sof);
  assign line_end      = b_eol || b_eof;
  assign index         = starting ? 8'd0 : beat_index;
  assign line_pixels   = {1'b0, index, 2'd0} + 11'd4;
  assign frame_lines   = (starting ? 11'd0 : {1'b0, lines_done}) + 11'd1;
  assign line_number   = starting ? 9'd0 : (lines_done[9] ? 9'd511 : lines_done[8:0]);
  assign width_error   = framed && line_end && (line_pixels != {1'b0, cfg_frame_width});
  assign height_error  = framed && b_eof && (frame_lines != {2'd0, cfg_frame_height});
  assign outside_error = b_valid && !b_flush && !b_sof && !in_frame;
  assign sof_error     = b_valid && !b_flush && b_sof && in_frame;

  // WORD SLOT
  // Word 63 of an over-long line waits here with word_hold set until the beat
  // that ends the line arrives, so that it can still carry the line-end flags.
  logic         word_valid;
  logic         word_hold;
  logic [155:0] word;
  logic         send;
  logic         slot_free;

  logic         emit;
  logic         emit_flush;
  logic         emit_hold;
  logic         release_hold;
  logic [155:0] new_word;
  logic [63:0]  high_depth;
  logic [3:0]   high_valid;
  logic [63:0]  word_low_depth;
  logic [3:0]   word_low_valid;

  // The slot doubles as the broadcast data register, so it takes no new word
  // in the cycle it is sent.
  assign slot_free = !word_valid;

  always_comb begin
    emit         = 1'b0;
    emit_flush   = 1'b0;
    emit_hold    = 1'b0;
    release_hold = 1'b0;
    if (b_valid && b_flush && in_frame) begin
      emit_flush = 1'b1;
    end else if (framed) begin
      if (!index[7]) begin
        if (index[0] || line_end) begin
          emit      = 1'b1;
          emit_hold = (index == 8'd127) && !line_end;
        end
      end else if (line_end) begin
        release_hold = 1'b1;
      end
    end
  end

  // A held word is dropped by a flush, so the flush word may take its slot.
  assign b_done = b_valid && (!(emit || emit_flush) || slot_free || (emit_flush && word_hold));

  assign word_low_depth = index[0] ? low_depth : b_depth;
  assign word_low_valid = index[0] ? low_valid : b_pixel_valid;
  assign high_depth     = index[0] ? b_depth : 64'd0;
  assign high_valid     = index[0] ? b_pixel_valid : 4'd0;

  always_comb begin
    new_word          = '0;
    new_word[63:0]    = word_low_depth;
    new_word[127:64]  = high_depth;
    new_word[131:128] = word_low_valid;
    new_word[135:132] = high_valid;
    new_word[141:136] = index[6:1];
    new_word[150:142] = line_number;
    new_word[151]     = starting ? b_sensor : sensor;
    new_word[152]     = starting || first_pending;
    new_word[153]     = line_end;
    new_word[154]     = b_eof;
    if (emit_flush) begin
      new_word      = '0;
      new_word[155] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_frame      <= 1'b0;
      running       <= 1'b0;
      sensor        <= 1'b0;
      first_pending <= 1'b0;
      beat_index    <= 8'd0;
      lines_done    <= 10'd0;
    end else begin
      if (!in_frame) begin
        running <= cfg_run;
      end
      if (b_done) begin
        if (b_flush) begin
          in_frame <= 1'b0;
        end else if (framed) begin
          if (starting) begin
            sensor <= b_sensor;
          end
          if (emit) begin
            first_pending <= 1'b0;
          end else if (starting) begin
            first_pending <= 1'b1;
          end
          if (line_end) begin
            beat_index <= 8'd0;
            lines_done <= frame_lines[10] ? 10'd1023 : frame_lines[9:0];
          end else begin
            if (index != 8'd255) begin
              beat_index <= index + 8'd1;
            end else begin
              beat_index <= index;
            end
            if (starting) begin
              lines_done <= 10'd0;
            end
          end
          in_frame <= !b_eof;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (b_done && framed && !index[0]) begin
      low_depth <= b_depth;
      low_valid <= b_pixel_valid;
    end
  end

  // BROADCAST CREDITS
  logic [3:0] credit_in;
  logic [3:0] credits [4];
  logic       all_credits;
  logic       credits_home;

  always_comb begin
    all_credits  = 1'b1;
    credits_home = 1'b1;
    for (int engine = 0; engine < 4; engine++) begin
      all_credits  = all_credits && (credits[engine] != 4'd0);
      credits_home = credits_home && (credits[engine] == 4'(CREDITS));
    end
  end

  assign send = word_valid && !word_hold && all_credits;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in <= 4'd0;
      for (int engine = 0; engine < 4; engine++) begin
        credits[engine] <= 4'(CREDITS);
      end
    end else begin
      credit_in <= bcast_credit;
      for (int engine = 0; engine < 4; engine++) begin
        if (send && !credit_in[engine]) begin
          credits[engine] <= credits[engine] - 4'd1;
        end else if (!send && credit_in[engine] && (credits[engine] != 4'(CREDITS))) begin
          credits[engine] <= credits[engine] + 4'd1;
        end
      end
    end
  end

  // WORD SLOT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid  <= 1'b0;
      word_hold   <= 1'b0;
      bcast_valid <= 1'b0;
    end else begin
      bcast_valid <= send;
      if (b_done && (emit || emit_flush)) begin
        word_valid <= 1'b1;
        word_hold  <= emit_hold;
      end else if (b_done && release_hold) begin
        word_hold <= 1'b0;
      end else if (send) begin
        word_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (b_done && (emit || emit_flush)) begin
      word <= new_word;
    end else if (b_done && release_hold) begin
      word[153] <= 1'b1;
      word[154] <= b_eof;
    end
  end

  assign bcast_data = {36'd0, word};

  // STATUS AND COUNTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      geometry_error_pulse <= 1'b0;
      pixel_count_add      <= 3'd0;
    end else begin
      geometry_error_pulse <= b_done && (width_error || height_error || outside_error || sof_error);
      pixel_count_add      <= (b_done && !b_flush) ? 3'd4 : 3'd0;
    end
  end

  assign ingest_in_frame = in_frame;
  assign ingest_running  = running;
  assign ingest_idle     = depth_in_idle && !b_valid && !in_frame && !word_valid && !bcast_valid && credits_home;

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

  a_hold_only_word63 : assert property (@(posedge clk) disable iff (!checking || rst_n !== 1'b1) word_hold |-> word_valid && (word[141:136] == 6'd63));

endmodule
