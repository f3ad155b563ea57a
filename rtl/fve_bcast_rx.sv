// Broadcast receiver that queues words and writes them into the window.
module fve_bcast_rx
  import fve_engine_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,     // the engine's reset pin, for the input register
  input  logic         scan_en,

  input  logic         bcast_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [191:0] bcast_data,     // reserved bits, first-word flag and valid flags are not needed
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         bcast_credit,

  input  logic [5:0]   retire_line,

  // window write staging
  output logic         write_load,
  output logic [3:0]   write_bank,
  output logic [7:0]   write_address,
  output logic [127:0] write_data,
  input  logic         write_busy,
  input  logic         write_done,

  // written lines and frame ends
  output logic         line_push,
  output line_info_t   line_info,
  input  logic         line_room,
  output logic         end_push,
  output frame_end_t   end_info,
  input  logic         end_room,

  output logic         busy
);

  // INPUT REGISTER
  bcast_word_t arrived;
  bcast_word_t incoming;
  logic        incoming_valid;

  assign arrived.flush     = bcast_data[155];
  assign arrived.frame_end = bcast_data[154];
  assign arrived.line_end  = bcast_data[153];
  assign arrived.sensor    = bcast_data[151];
  assign arrived.line      = bcast_data[150:142];
  assign arrived.word      = bcast_data[141:136];
  assign arrived.depth     = bcast_data[127:0];

  fve_gated_register #(
    .WIDTH ($bits(bcast_word_t))
  ) u_incoming (
    .clk         (clk),
    .enable      (bcast_valid),
    .test_enable (scan_en),
    .d           (arrived),
    .q           (incoming)
  );

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      incoming_valid <= 1'b0;
    end else begin
      incoming_valid <= bcast_valid;
    end
  end

  // FIFO
  bcast_word_t fifo [BCAST_DEPTH];
  logic [2:0]  fifo_read;
  logic [2:0]  fifo_write;
  logic [3:0]  fifo_count;
  logic        fifo_pop;
  bcast_word_t head;

  for (genvar entry = 0; entry < BCAST_DEPTH; entry++) begin : g_fifo
    fve_gated_register #(
      .WIDTH ($bits(bcast_word_t))
    ) u_entry (
      .clk         (clk),
      .enable      (incoming_valid && fifo_write == 3'(entry)),
      .test_enable (scan_en),
      .d           (incoming),
      .q           (fifo[entry])
    );
  end

  assign head = fifo[fifo_read];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_read    <= '0;
      fifo_write   <= '0;
      fifo_count   <= '0;
      bcast_credit <= 1'b0;
    end else begin
      if (incoming_valid) begin
        fifo_write <= fifo_write + 3'd1;
      end
      if (fifo_pop) begin
        fifo_read <= fifo_read + 3'd1;
      end
      fifo_count   <= fifo_count + 4'(incoming_valid) - 4'(fifo_pop);
      bcast_credit <= fifo_pop;
    end
  end

  // HEAD WORD
  // One word at a time goes to the window; its line is recorded once the
  // bank has taken the write.
  typedef struct packed {
    logic       frame_end;
    logic       line_end;
    logic       sensor;
    logic [8:0] line;
    logic [5:0] word;
  } written_t;

  logic        outstanding;
  logic [5:0]  write_line;     // every line before it is written
  logic [1:0]  write_block;    // write line div 12
  logic [3:0]  write_low;      // write line mod 12
  written_t    written;
  logic        partial;
  logic        head_ready;
  logic        write_allowed;

  assign head_ready = (fifo_count != 4'd0) && !outstanding && !write_busy;

  always_comb begin
    fifo_pop   = 1'b0;
    write_load = 1'b0;
    if (head_ready) begin
      if (head.flush) begin
        fifo_pop = line_room && end_room;
      end else if (write_allowed
                && (line_room || !head.line_end)
                && (end_room || !head.frame_end)) begin
        fifo_pop   = 1'b1;
        write_load = 1'b1;
      end
    end
  end

  assign write_bank    = 4'((int'(write_low) + int'(word_step(head.word))) % 12);
  assign write_address = {write_block, head.word};
  assign write_data    = head.depth;

  always_ff @(posedge clk) begin
    if (write_load) begin
      written.frame_end <= head.frame_end;
      written.line_end  <= head.line_end;
      written.sensor    <= head.sensor;
      written.line      <= head.line;
      written.word      <= head.word;
    end
  end

  logic flush_taken;
  logic line_written;
  logic line_advance;

  assign flush_taken  = fifo_pop && head.flush;
  assign line_written = write_done && written.line_end;
  assign line_advance = line_written || (flush_taken && partial);

  // Write rule, registered. It is taken from the next write line, and the
  // retire line only moves forward, so a permission is never a cycle late
  // in the unsafe direction. Both outcomes are ready before the late advance
  // picks one.
  logic allowed_here;
  logic allowed_next;

  assign allowed_here = line_distance(write_line, retire_line) <= 6'd24;
  assign allowed_next = line_distance(line_next(write_line), retire_line) <= 6'd24;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_allowed <= 1'b0;
    end else begin
      write_allowed <= line_advance ? allowed_next : allowed_here;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= 1'b0;
      partial     <= 1'b0;
      write_line  <= '0;
      write_block <= '0;
      write_low   <= '0;
      line_push   <= 1'b0;
      end_push    <= 1'b0;
    end else begin
      outstanding <= write_load || (outstanding && !write_done);
      if (write_load) begin
        partial <= 1'b1;
      end
      if (line_written || flush_taken) begin
        partial <= 1'b0;
      end
      if (line_advance) begin
        write_line  <= line_next(write_line);
        write_low   <= (write_low == 4'd11) ? 4'd0 : write_low + 4'd1;
        write_block <= (write_low == 4'd11) ? write_block + 2'd1 : write_block;
      end
      line_push   <= line_written || flush_taken;
      end_push    <= (write_done && written.frame_end) || flush_taken;
    end
  end

  // A flush that cuts a line drops the line; one between lines carries no line.
  always_ff @(posedge clk) begin
    if (flush_taken) begin
      line_info.no_line   <= !partial;
      line_info.frame_end <= 1'b1;
      line_info.sensor    <= written.sensor;
      line_info.line      <= written.line;
      line_info.last_word <= written.word;
      end_info.flush      <= 1'b1;
      end_info.last_line  <= written.line;
    end else if (write_done) begin
      line_info.no_line   <= 1'b0;
      line_info.frame_end <= written.frame_end;
      line_info.sensor    <= written.sensor;
      line_info.line      <= written.line;
      line_info.last_word <= written.word;
      end_info.flush      <= 1'b0;
      end_info.last_line  <= written.line;
    end
  end

  // A written line counts as busy until the dispatcher's queues hold it.
  assign busy = incoming_valid || (fifo_count != 4'd0) || outstanding || partial || line_push || end_push;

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

  // A word beyond the credits would overwrite the oldest FIFO entry.
  a_credit : assert property (@(posedge clk) disable iff (!checking || rst_n !== 1'b1)
    incoming_valid |-> fifo_count != 4'(BCAST_DEPTH));

endmodule
