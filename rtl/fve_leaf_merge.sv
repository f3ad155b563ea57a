// Leaf record merge: per-engine credit FIFOs, vote filter and per-bank vote queues.
module fve_leaf_merge (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [3:0]   leaf_valid,
  input  logic [255:0] leaf_data,
  output logic [3:0]   leaf_credit,
  input  logic [15:0]  joint_full,
  input  logic [943:0] joint_min_key,
  output logic [3:0]   queue_valid,
  output logic [243:0] queue_data,
  input  logic [3:0]   queue_ready,
  output logic         queues_empty,
  output logic         frame_end_valid,
  output logic         frame_end_flush,
  input  logic         frame_end_ready,
  output logic         conflicts_add_valid,
  output logic [31:0]  conflicts_add,
  output logic         merge_idle
);

  localparam int STORE_DEPTH = 7;          // with the head register, 8 records an engine
  localparam int QUEUE_DEPTH = 2;
  localparam int QUEUE_BITS  = 61;

  logic frame_end_accept;

  // PORT REGISTERS
  // Records from the engines are registered with no logic in front, since
  // they arrive over the long run from each engine's corner.
  logic [3:0]  port_valid;
  logic [63:0] port_data [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 4'd0;
    end else begin
      port_valid <= leaf_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int engine = 0; engine < 4; engine++) begin
      port_data[engine] <= leaf_data[64*engine +: 64];
    end
  end

  // FILTER STATE
  // The joint's full flag and smallest kept key are looked up here, compared
  // in the next cycle and the vote is decided in the cycle after. A full flag
  // that is still in either stage when the halves swap is cleared, like the
  // state it copies.
  logic [3:0]  in_valid;
  logic [63:0] in_data [4];
  logic [3:0]  in_full;
  logic [58:0] in_min_key [4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 4'd0;
    end else begin
      in_valid <= port_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int engine = 0; engine < 4; engine++) begin
      in_data[engine]    <= port_data[engine];
      in_full[engine]    <= joint_full[port_data[engine][4:1]] && !frame_end_accept;
      in_min_key[engine] <= joint_min_key[59*port_data[engine][4:1] +: 59];
    end
  end

  // KEY COMPARE
  // Keys compare as unsigned numbers once the sign bits of X, Y and Z are
  // flipped. The key is compared in four parts, which are joined in the next
  // cycle, so that no long compare reaches the FIFO counts. Part 3 is bits
  // 58:45, part 0 bits 14:0.
  function automatic logic [58:0] record_key(input logic [63:5] record);
    return {record[15:5], !record[31], record[30:16], !record[47], record[46:32], !record[63], record[62:48]};
  endfunction

  logic [58:0] in_key [4];
  logic [3:0]  check_valid;
  logic [63:0] check_data [4];
  logic [3:0]  check_full;
  logic [3:0]  check_above [4];
  logic [3:1]  check_equal [4];

  always_comb begin
    for (int engine = 0; engine < 4; engine++) begin
      in_key[engine] = record_key(in_data[engine][63:5]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 4'd0;
    end else begin
      check_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int engine = 0; engine < 4; engine++) begin
      check_data[engine]     <= in_data[engine];
      check_full[engine]     <= in_full[engine] && !frame_end_accept;
      check_above[engine][3] <= in_key[engine][58:45] > in_min_key[engine][58:45];
      check_equal[engine][3] <= in_key[engine][58:45] == in_min_key[engine][58:45];
      check_above[engine][2] <= in_key[engine][44:30] > in_min_key[engine][44:30];
      check_equal[engine][2] <= in_key[engine][44:30] == in_min_key[engine][44:30];
      check_above[engine][1] <= in_key[engine][29:15] > in_min_key[engine][29:15];
      check_equal[engine][1] <= in_key[engine][29:15] == in_min_key[engine][29:15];
      check_above[engine][0] <= in_key[engine][14:0] > in_min_key[engine][14:0];
    end
  end

  // FILTER
  // A vote is dropped when its joint holds 64 votes and its key is not above
  // the joint's smallest kept key, so it could never enter. Votes that arrive
  // behind a marker still held here belong to a later frame and always pass.
  logic [3:0]  markers [4];                // markers stored and not yet taken
  logic [3:0]  key_above;
  logic [3:0]  drop;
  logic [3:0]  write;

  always_comb begin
    for (int engine = 0; engine < 4; engine++) begin
      key_above[engine] = check_above[engine][3] || (check_equal[engine][3] && (check_above[engine][2] || (check_equal[engine][2] && (check_above[engine][1] || (check_equal[engine][1] && check_above[engine][0])))));
      drop[engine]      = check_valid[engine] && !check_data[engine][0] && (markers[engine] == 4'd0) && check_full[engine] && !key_above[engine];
      write[engine]     = check_valid[engine] && !drop[engine];
    end
  end

  // ENGINE FIFOS
  // Seven stored records and a head register. A record is written into the
  // slot at the write pointer whether or not it is dropped, because with the
  // credits that slot is always free; only the pointer follows the filter.
  logic [63:0] store [4][STORE_DEPTH];
  logic [2:0]  store_wptr [4];
  logic [2:0]  store_rptr [4];
  logic [2:0]  store_count [4];
  logic [3:0]  head_valid;
  logic [63:0] head [4];
  logic [63:0] store_out [4];
  logic [3:0]  head_load;
  logic [3:0]  head_pop;
  logic [3:0]  owed [4];                   // credits not yet returned

  always_comb begin
    for (int engine = 0; engine < 4; engine++) begin
      head_load[engine] = (store_count[engine] != 3'd0) && (!head_valid[engine] || head_pop[engine]);
      store_out[engine] = store[engine][STORE_DEPTH-1];
      for (int slot = 0; slot < STORE_DEPTH - 1; slot++) begin
        if (store_rptr[engine] == 3'(slot)) begin
          store_out[engine] = store[engine][slot];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int engine = 0; engine < 4; engine++) begin
        store_wptr[engine]  <= 3'd0;
        store_rptr[engine]  <= 3'd0;
        store_count[engine] <= 3'd0;
        markers[engine]     <= 4'd0;
        owed[engine]        <= 4'd0;
      end
      head_valid  <= 4'd0;
      leaf_credit <= 4'd0;
    end else begin
      // The bank grants decide late in the cycle, so they only select among
      // counts formed from the registers.
      for (int engine = 0; engine < 4; engine++) begin
        leaf_credit[engine] <= (owed[engine] != 4'd0) || drop[engine] || head_pop[engine];
        case ({drop[engine], head_pop[engine]})
          2'b00:   owed[engine] <= (owed[engine] != 4'd0) ? (owed[engine] - 4'd1) : 4'd0;
          2'b11:   owed[engine] <= owed[engine] + 4'd1;
          default: owed[engine] <= owed[engine];
        endcase
        if (write[engine]) begin
          store_wptr[engine] <= (store_wptr[engine] == 3'(STORE_DEPTH - 1)) ? 3'd0 : (store_wptr[engine] + 3'd1);
        end
        if (head_load[engine]) begin
          store_rptr[engine] <= (store_rptr[engine] == 3'(STORE_DEPTH - 1)) ? 3'd0 : (store_rptr[engine] + 3'd1);
        end
        case ({write[engine], head_load[engine]})
          2'b10:   store_count[engine] <= store_count[engine] + 3'd1;
          2'b01:   store_count[engine] <= store_count[engine] - 3'd1;
          default: store_count[engine] <= store_count[engine];
        endcase
        if (head_load[engine]) begin
          head_valid[engine] <= 1'b1;
        end else if (head_pop[engine]) begin
          head_valid[engine] <= 1'b0;
        end
        case ({write[engine] && check_data[engine][0], frame_end_accept})
          2'b10:   markers[engine] <= markers[engine] + 4'd1;
          2'b01:   markers[engine] <= markers[engine] - 4'd1;
          default: markers[engine] <= markers[engine];
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int engine = 0; engine < 4; engine++) begin
      for (int slot = 0; slot < STORE_DEPTH; slot++) begin
        if (check_valid[engine] && (store_wptr[engine] == 3'(slot))) begin
          store[engine][slot] <= check_data[engine];
        end
      end
      if (head_load[engine]) begin
        head[engine] <= store_out[engine];
      end
    end
  end

  // BANK ARBITRATION
  // Each bank takes one vote a cycle; among the heads that name it, priority
  // rotates to the engine after the last one served.
  logic [3:0] head_marker;
  logic [3:0] head_vote;
  logic [3:0] queue_room;
  logic [3:0] request [4];
  logic [3:0] granted;
  logic [1:0] pointer [4];
  logic [3:0] push;
  logic [1:0] push_engine [4];

  always_comb begin
    for (int engine = 0; engine < 4; engine++) begin
      head_marker[engine] = head_valid[engine] && head[engine][0];
      head_vote[engine]   = head_valid[engine] && !head[engine][0];
    end
    for (int bank = 0; bank < 4; bank++) begin
      for (int engine = 0; engine < 4; engine++) begin
        request[bank][engine] = head_vote[engine] && (head[engine][2:1] == 2'(bank)) && queue_room[bank];
      end
    end
  end

  always_comb begin
    granted = 4'd0;
    for (int bank = 0; bank < 4; bank++) begin
      logic found;
      found             = 1'b0;
      push_engine[bank] = 2'd0;
      for (int offset = 0; offset < 4; offset++) begin
        logic [1:0] engine;
        engine = pointer[bank] + 2'(offset);
        if (!found && request[bank][engine]) begin
          found             = 1'b1;
          push_engine[bank] = engine;
        end
      end
      push[bank] = found;
      if (found) begin
        granted[push_engine[bank]] = 1'b1;
      end
    end
  end

  assign head_pop = granted | (head_marker & {4{frame_end_accept}});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int bank = 0; bank < 4; bank++) begin
        pointer[bank] <= 2'd0;
      end
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        if (push[bank]) begin
          pointer[bank] <= push_engine[bank] + 2'd1;
        end
      end
    end
  end

  // BANK QUEUES
  // Entry: local joint 60:59, weight 58:48, X 47:32, Y 31:16, Z 15:0.
  logic [QUEUE_BITS-1:0] queue_mem [4][QUEUE_DEPTH];
  logic                  queue_wptr [4];
  logic                  queue_rptr [4];
  logic [1:0]            queue_count [4];
  logic [QUEUE_BITS-1:0] push_data [4];
  logic [3:0]            pop;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      push_data[bank]   = {head[push_engine[bank]][4:3], head[push_engine[bank]][15:5], head[push_engine[bank]][31:16], head[push_engine[bank]][47:32], head[push_engine[bank]][63:48]};
      queue_room[bank]  = queue_count[bank] != 2'(QUEUE_DEPTH);
      queue_valid[bank] = queue_count[bank] != 2'd0;
      queue_data[QUEUE_BITS*bank +: QUEUE_BITS] = queue_mem[bank][queue_rptr[bank]];
      pop[bank]         = queue_valid[bank] && queue_ready[bank];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int bank = 0; bank < 4; bank++) begin
        queue_wptr[bank]  <= 1'b0;
        queue_rptr[bank]  <= 1'b0;
        queue_count[bank] <= 2'd0;
      end
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        if (push[bank]) begin
          queue_wptr[bank] <= !queue_wptr[bank];
        end
        if (pop[bank]) begin
          queue_rptr[bank] <= !queue_rptr[bank];
        end
        queue_count[bank] <= queue_count[bank] + {1'b0, push[bank]} - {1'b0, pop[bank]};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (push[bank]) begin
        queue_mem[bank][queue_wptr[bank]] <= push_data[bank];
      end
    end
  end

  assign queues_empty = (queue_count[0] == 2'd0) && (queue_count[1] == 2'd0) && (queue_count[2] == 2'd0) && (queue_count[3] == 2'd0);

  // FRAME END
  // The four conflict counts are added in halves of 16 bits over three cycles
  // while the markers wait at the heads, and go out as one saturated sum,
  // which the saturating counter behind it treats the same as four separate
  // additions.
  logic        all_markers;
  logic [1:0]  sum_wait;
  logic [16:0] pair_low [2];
  logic [16:0] pair_high [2];
  logic [17:0] total_low;
  logic [17:0] total_high;
  logic [17:0] total_upper;
  logic [31:0] conflict_total;

  assign all_markers      = head_marker == 4'hF;
  assign frame_end_valid  = all_markers && (sum_wait == 2'd3);
  assign frame_end_flush  = head[0][1] || head[1][1] || head[2][1] || head[3][1];
  assign frame_end_accept = frame_end_valid && frame_end_ready;
  assign total_upper      = total_high + {16'd0, total_low[17:16]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_wait            <= 2'd0;
      conflicts_add_valid <= 1'b0;
      conflicts_add       <= 32'd0;
    end else begin
      if (!all_markers || frame_end_accept) begin
        sum_wait <= 2'd0;
      end else if (sum_wait != 2'd3) begin
        sum_wait <= sum_wait + 2'd1;
      end
      conflicts_add_valid <= frame_end_accept;
      if (frame_end_accept) begin
        conflicts_add <= conflict_total;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int pair = 0; pair < 2; pair++) begin
      pair_low[pair]  <= {1'b0, head[2*pair][31:16]} + {1'b0, head[2*pair+1][31:16]};
      pair_high[pair] <= {1'b0, head[2*pair][47:32]} + {1'b0, head[2*pair+1][47:32]};
    end
    total_low      <= {1'b0, pair_low[0]} + {1'b0, pair_low[1]};
    total_high     <= {1'b0, pair_high[0]} + {1'b0, pair_high[1]};
    conflict_total <= (total_upper[17:16] != 2'd0) ? 32'hFFFF_FFFF : {total_upper[15:0], total_low[15:0]};
  end

  assign merge_idle = (leaf_valid == 4'd0) && (port_valid == 4'd0) && (in_valid == 4'd0) && (check_valid == 4'd0) && (head_valid == 4'd0) && queues_empty && !conflicts_add_valid
                      && (store_count[0] == 3'd0) && (store_count[1] == 3'd0) && (store_count[2] == 3'd0) && (store_count[3] == 3'd0);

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

  // A dropped vote could not enter against the state that the aggregator
  // holds now, whatever copy the filter used.
  for (genvar engine = 0; engine < 4; engine++) begin : check_engine
    a_drop_safe : assert property (@(posedge clk) disable iff (!checking || rst_n !== 1'b1) drop[engine] |-> joint_full[check_data[engine][4:1]] && (record_key(check_data[engine][63:5]) <= joint_min_key[59*check_data[engine][4:1] +: 59]));
    a_store_room : assert property (@(posedge clk) disable iff (!checking || rst_n !== 1'b1) check_valid[engine] |-> (store_count[engine] != 3'(STORE_DEPTH)) || head_load[engine]);
  end

  // The conflict counter adds a frame's count over two cycles.
  a_frame_end_apart : assert property (@(posedge clk) disable iff (!checking || rst_n !== 1'b1) conflicts_add_valid |=> !conflicts_add_valid);

  for (genvar bank = 0; bank < 4; bank++) begin : check_bank
    a_queue_room : assert property (@(posedge clk) disable iff (!checking || rst_n !== 1'b1) push[bank] |-> queue_count[bank] != 2'(QUEUE_DEPTH));
  end

endmodule
