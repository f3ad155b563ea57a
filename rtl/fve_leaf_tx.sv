// Leaf transmitter that turns the lanes' leaves into votes and sends them with credits.
module fve_leaf_tx
  import fve_engine_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  port_rst_n,     // the engine's reset pin, for the credit input
  input  logic                  scan_en,
  input  logic [10:0]           vote_threshold,

  // leaves from the lanes
  input  logic [LANES-1:0]      vote_valid,
  input  leaf_t [LANES-1:0]     vote_leaf,
  input  point_t [LANES-1:0]    vote_point,
  output logic [LANES-1:0][1:0] vote_release,

  input  logic [3:0]            conflicts,

  // end-of-frame marker
  input  logic                  marker_request,
  input  logic                  marker_flush,
  output logic                  marker_queued,

  // leaf port
  output logic                  leaf_valid,
  output logic [63:0]           leaf_data,
  input  logic                  leaf_credit,

  output logic                  busy
);

  localparam int POINTER_BITS = (LANES > 1) ? $clog2(LANES) : 1;

  // INPUT REGISTERS
  logic [LANES-1:0] input_valid;
  leaf_t            input_leaf [LANES];
  point_t           input_point [LANES];

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      input_leaf[lane]  <= vote_leaf[lane];
      input_point[lane] <= vote_point[lane];
    end
    if (!rst_n) begin
      input_valid <= '0;
    end else begin
      input_valid <= vote_valid;
    end
  end

  // VOTE RECORDS
  // Background leaves and weak votes are dropped, and the pixel's point is
  // added, in a stage of their own after the input registers.
  logic [LANES-1:0]        record_valid;
  logic [LANES-1:0]        record_dropped;
  logic [LANES-1:0][63:0]  record;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_record
    leaf_t  leaf;
    point_t point;

    assign leaf  = input_leaf[lane];
    assign point = input_point[lane];

    always_ff @(posedge clk) begin
      record_dropped[lane] <= leaf.background || (leaf.confidence < vote_threshold);
      record[lane]         <= {saturate16(17'(point.z) + 17'(leaf.offset_z)),
                               saturate16(17'(point.y) + 17'(leaf.offset_y)),
                               saturate16(17'(point.x) + 17'(leaf.offset_x)),
                               leaf.confidence,
                               leaf.joint,
                               1'b0};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid <= '0;
    end else begin
      record_valid <= input_valid;
    end
  end

  // CHECK ENABLE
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

  // VOTE QUEUES
  logic [LANES-1:0]        queue_pop;
  logic [LANES-1:0]        queue_filled;
  logic [LANES-1:0][63:0]  queue_head;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic        push;
    logic [63:0] entry [VOTE_QUEUE_DEPTH];
    logic [1:0]  read_pointer;
    logic [1:0]  write_pointer;
    logic [2:0]  count;

    assign push = record_valid[lane] && !record_dropped[lane];

    for (genvar slot = 0; slot < VOTE_QUEUE_DEPTH; slot++) begin : g_entry
      fve_gated_register #(
        .WIDTH (64)
      ) u_entry (
        .clk         (clk),
        .enable      (push && write_pointer == 2'(slot)),
        .test_enable (scan_en),
        .d           (record[lane]),
        .q           (entry[slot])
      );
    end

    assign queue_head[lane]   = entry[read_pointer];
    assign queue_filled[lane] = (count != 3'd0);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_pointer       <= '0;
        write_pointer      <= '0;
        count              <= '0;
        vote_release[lane] <= '0;
      end else begin
        if (push) begin
          write_pointer <= write_pointer + 2'd1;
        end
        if (queue_pop[lane]) begin
          read_pointer <= read_pointer + 2'd1;
        end
        count              <= count + 3'(push) - 3'(queue_pop[lane]);
        vote_release[lane] <= {queue_pop[lane], record_valid[lane] && record_dropped[lane]};
      end
    end

    a_queue_room : assert property (@(posedge clk) disable iff (!checking || rst_n !== 1'b1)
      push |-> count != 3'(VOTE_QUEUE_DEPTH));
  end

  // CREDITS
  logic       credit_in;
  logic [3:0] credits;
  logic       send;

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      credit_in <= 1'b0;
    end else begin
      credit_in <= leaf_credit;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 4'(LEAF_CREDITS);
    end else begin
      if (send && !credit_in) begin
        credits <= credits - 4'd1;
      end else if (!send && credit_in && credits != 4'(LEAF_CREDITS)) begin
        credits <= credits + 4'd1;
      end
    end
  end

  // MARKER
  // The marker is queued only once the lanes' votes of the frame have all
  // left, and it goes ahead of any later vote.
  logic        marker_accepted;
  logic        marker_pending;
  logic [63:0] marker_record;
  logic [31:0] conflict_total;
  logic [32:0] conflict_sum;
  logic        marker_take;

  assign conflict_sum = {1'b0, conflict_total} + 33'(conflicts);
  assign marker_take  = marker_request && !marker_accepted && !marker_pending
                     && (input_valid == '0) && (record_valid == '0) && (queue_filled == '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      marker_accepted <= 1'b0;
      marker_pending  <= 1'b0;
      marker_queued   <= 1'b0;
      conflict_total  <= '0;
      marker_record   <= '0;
    end else begin
      marker_queued <= marker_take;
      if (marker_take) begin
        marker_accepted <= 1'b1;
      end else if (!marker_request) begin
        marker_accepted <= 1'b0;
      end
      if (marker_take) begin
        marker_pending <= 1'b1;
        marker_record  <= {16'd0, conflict_total, 14'd0, marker_flush, 1'b1};
        conflict_total <= 32'(conflicts);
      end else begin
        conflict_total <= conflict_sum[32] ? 32'hffff_ffff : conflict_sum[31:0];
        if (send && marker_pending) begin
          marker_pending <= 1'b0;
        end
      end
    end
  end

  // ROUND-ROBIN MERGE
  logic [POINTER_BITS-1:0] turn;
  logic [POINTER_BITS-1:0] chosen;
  logic                    chosen_valid;

  // The first filled queue at or after the turn wins, else the first filled one.
  always_comb begin
    chosen       = turn;
    chosen_valid = 1'b0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (queue_filled[lane]) begin
        chosen       = POINTER_BITS'(lane);
        chosen_valid = 1'b1;
      end
    end
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (queue_filled[lane] && POINTER_BITS'(lane) >= turn) begin
        chosen = POINTER_BITS'(lane);
      end
    end
  end

  assign send = (credits != 4'd0) && (marker_pending || chosen_valid);

  logic [63:0] chosen_record;

  always_comb begin
    queue_pop     = '0;
    chosen_record = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (chosen == POINTER_BITS'(lane)) begin
        queue_pop[lane] = send && !marker_pending;
        chosen_record   = queue_head[lane];
      end
    end
  end

  logic        merged_valid;
  logic [63:0] merged_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn         <= '0;
      merged_valid <= 1'b0;
      merged_data  <= '0;
    end else begin
      merged_valid <= send;
      if (send) begin
        merged_data <= marker_pending ? marker_record : chosen_record;
      end
      if (send && !marker_pending) begin
        turn <= (int'(chosen) == LANES - 1) ? '0 : chosen + 1'b1;
      end
    end
  end

  // PORT REGISTERS
  // A second register with nothing but the pins behind it, so that it can be
  // placed beside them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      leaf_valid <= 1'b0;
      leaf_data  <= '0;
    end else begin
      leaf_valid <= merged_valid;
      leaf_data  <= merged_data;
    end
  end

  assign busy = (input_valid != '0) || (record_valid != '0) || (queue_filled != '0)
             || marker_pending || merged_valid || leaf_valid;

  // CHECKS
  a_credits : assert property (@(posedge clk) disable iff (!checking || rst_n !== 1'b1)
    credits <= 4'(LEAF_CREDITS));

endmodule
