// Depth input port registers and the pipelined run to the spine centre.
module fve_depth_in (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        depth_valid,
  output logic        depth_ready,
  input  logic [63:0] depth_data,
  input  logic        depth_sof,
  input  logic        depth_eol,
  input  logic        depth_eof,
  input  logic        depth_sensor,
  input  logic        cfg_run,
  input  logic        flush_pulse,
  output logic        beat_valid,
  input  logic        beat_ready,
  output logic [63:0] beat_data,
  output logic        beat_sof,
  output logic        beat_eol,
  output logic        beat_eof,
  output logic        beat_sensor,
  output logic        beat_flush,
  output logic        depth_in_idle
);

  localparam int WIRE_STAGES = 2;
  localparam int FIFO_DEPTH  = 4;
  localparam int BEAT_BITS   = 69;

  // PIN SIDE
  logic                 ready_q;
  logic                 run_q;
  logic                 flush_q;
  logic                 in_frame;                  // frame state as seen at the pins
  logic                 flush_pending;             // flush token waiting for a credit
  logic [2:0]           credits;
  logic                 credit_return;
  logic                 pin_valid;
  logic [BEAT_BITS-1:0] pin_beat;

  logic                 accept;
  logic                 send_token;
  logic [2:0]           credits_kept;
  logic                 frame_after_beat;
  logic                 idle_in_frame;
  logic                 idle_flush_pending;
  logic [2:0]           idle_credits;
  logic                 idle_ready;
  logic                 taken_in_frame;
  logic                 taken_flush_pending;
  logic                 taken_ready;

  // The next state is formed for both outcomes of the pin handshake and
  // chosen by it last, since depth_valid, depth_sof and depth_eof arrive late.
  // A beat taken in the same cycle as the flush counts as taken before it.
  assign accept       = depth_valid && ready_q;
  assign send_token   = flush_pending && (credits != 3'd0);
  assign credits_kept = credits + {2'd0, credit_return};

  assign idle_in_frame      = in_frame && !flush_q;
  assign idle_flush_pending = (flush_pending && !send_token) || (flush_q && in_frame);
  assign idle_credits       = send_token ? (credits_kept - 3'd1) : credits_kept;
  assign idle_ready         = (idle_credits != 3'd0) && (run_q || idle_in_frame) && !idle_flush_pending;

  assign frame_after_beat    = (in_frame || depth_sof) && !depth_eof;
  assign taken_in_frame      = frame_after_beat && !flush_q;
  assign taken_flush_pending = frame_after_beat && flush_q;
  assign taken_ready         = (credits_kept != 3'd1) && (run_q || taken_in_frame) && !taken_flush_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q       <= 1'b0;
      run_q         <= 1'b0;
      flush_q       <= 1'b0;
      in_frame      <= 1'b0;
      flush_pending <= 1'b0;
      credits       <= 3'(FIFO_DEPTH);
      pin_valid     <= 1'b0;
    end else begin
      ready_q       <= accept ? taken_ready : idle_ready;
      run_q         <= cfg_run;
      flush_q       <= flush_pulse;
      in_frame      <= accept ? taken_in_frame : idle_in_frame;
      flush_pending <= accept ? taken_flush_pending : idle_flush_pending;
      credits       <= accept ? (credits_kept - 3'd1) : idle_credits;
      pin_valid     <= accept || send_token;
    end
  end

  // Input registers
  // Data is captured every cycle and qualified by pin_valid, so that the late
  // depth_valid drives only a few flops. Bit 68 marks a flush token.
  always_ff @(posedge clk) begin
    pin_beat <= {send_token, depth_sensor, depth_eof, depth_eol, depth_sof, depth_data};
  end

  assign depth_ready = ready_q;

  // WIRE STAGES ALONG THE WEST ARM
  logic [WIRE_STAGES-1:0] wire_valid;
  logic [BEAT_BITS-1:0]   wire_beat [WIRE_STAGES];
  logic [WIRE_STAGES-1:0] return_pipe;
  logic                   fifo_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wire_valid  <= '0;
      return_pipe <= '0;
    end else begin
      wire_valid  <= {wire_valid[WIRE_STAGES-2:0], pin_valid};
      return_pipe <= {return_pipe[WIRE_STAGES-2:0], fifo_pop};
    end
  end

  always_ff @(posedge clk) begin
    wire_beat[0] <= pin_beat;
    for (int stage = 1; stage < WIRE_STAGES; stage++) begin
      wire_beat[stage] <= wire_beat[stage-1];
    end
  end

  assign credit_return = return_pipe[WIRE_STAGES-1];

  // CENTRE FIFO
  // Sized by the credits, so a write never finds it full.
  logic [BEAT_BITS-1:0] fifo_mem [FIFO_DEPTH];
  logic [1:0]           fifo_wptr;
  logic [1:0]           fifo_rptr;
  logic [2:0]           fifo_count;
  logic                 fifo_push;
  logic [BEAT_BITS-1:0] fifo_head;

  assign fifo_push = wire_valid[WIRE_STAGES-1];
  assign fifo_pop  = beat_valid && beat_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_wptr  <= 2'd0;
      fifo_rptr  <= 2'd0;
      fifo_count <= 3'd0;
    end else begin
      if (fifo_push) begin
        fifo_wptr <= fifo_wptr + 2'd1;
      end
      if (fifo_pop) begin
        fifo_rptr <= fifo_rptr + 2'd1;
      end
      fifo_count <= fifo_count + {2'd0, fifo_push} - {2'd0, fifo_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_push) begin
      fifo_mem[fifo_wptr] <= wire_beat[WIRE_STAGES-1];
    end
  end

  assign fifo_head   = fifo_mem[fifo_rptr];
  assign beat_valid  = fifo_count != 3'd0;
  assign beat_data   = fifo_head[63:0];
  assign beat_sof    = fifo_head[64];
  assign beat_eol    = fifo_head[65];
  assign beat_eof    = fifo_head[66];
  assign beat_sensor = fifo_head[67];
  assign beat_flush  = fifo_head[68];

  assign depth_in_idle = !pin_valid && (wire_valid == '0) && (fifo_count == 3'd0) && !flush_pending;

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

  a_fifo_room : assert property (@(posedge clk) disable iff (!checking || rst_n !== 1'b1) fifo_push |-> (fifo_count < 3'(FIFO_DEPTH)) || fifo_pop);

endmodule
