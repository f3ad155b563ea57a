// Update engine of one vote bank: keeps the 64 largest keys of each of its four joints.
module fve_vote_update (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         vote_valid,
  input  logic [60:0]  vote_data,
  output logic         vote_ready,
  input  logic         clear,
  output logic         sram_ce,
  output logic         sram_we,
  output logic [7:0]   sram_addr,
  output logic [63:0]  sram_wdata,
  input  logic [58:0]  sram_rdata,
  output logic [27:0]  fill_count,
  output logic [3:0]   joint_full,
  output logic [235:0] joint_min_key,
  output logic         replacement_pulse,
  output logic         update_idle
);

  // Keys compare as unsigned numbers once the sign bits of X, Y and Z are flipped.
  localparam logic [58:0] SIGN_FLIP = {11'd0, 16'h8000, 16'h8000, 16'h8000};

  function automatic logic [2:0] trailing_ones(input logic [5:0] value);
    logic [2:0] ones;
    ones = 3'd0;
    for (int bit_index = 5; bit_index >= 0; bit_index--) begin
      ones = value[bit_index] ? (ones + 3'd1) : 3'd0;
    end
    return ones;
  endfunction

  // JOINT STATE
  // The 64 slots of a joint form a tournament of six levels. A node of level L
  // holds the low L bits of the smallest slot below it, and the root is the
  // joint's smallest slot, whose key is also kept. Nodes are written as their
  // subtrees fill, so none is read before it is set in the current frame.
  logic [6:0]       count [4];
  logic [3:0]       min_valid;             // the joint holds 64 votes and its root is set
  logic [58:0]      min_key [4];
  logic [5:0]       min_slot [4];
  logic [31:0]      level1 [4];
  logic [15:0][1:0] level2 [4];
  logic [7:0][2:0]  level3 [4];
  logic [3:0][3:0]  level4 [4];
  logic [1:0][4:0]  level5 [4];
  logic [3:0]       joint_busy;            // a walk of the joint is still folding

  // VOTE STAGES
  // A vote waits in q_* until the decision register v_* is free. Its key is
  // compared in four parts with its joint's smallest key while it moves into
  // v_*, and again every cycle that it stays there, and the parts are joined
  // at the decision. A root write makes the flags of that joint one cycle
  // old, so the decision waits a cycle after it.
  logic        q_valid;
  logic [1:0]  q_joint;
  logic [58:0] q_key;
  logic        v_valid;
  logic [1:0]  v_joint;
  logic [58:0] v_key;
  logic        walking;
  logic        decide;
  logic        v_load;
  logic [1:0]  compare_joint;
  logic [58:0] compare_key;
  logic [58:0] compare_min;
  logic [3:0]  part_above;                 // key part 3 is bits 58:45
  logic [3:1]  part_equal;
  logic [3:0]  root_written;               // root of the joint written in the last cycle

  assign decide        = v_valid && !walking && !joint_busy[v_joint] && !root_written[v_joint];
  assign v_load        = q_valid && (!v_valid || decide);
  assign vote_ready    = !q_valid || v_load;
  assign compare_joint = v_load ? q_joint : v_joint;
  assign compare_key   = v_load ? q_key : v_key;
  assign compare_min   = min_key[compare_joint];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      q_valid <= 1'b0;
      v_valid <= 1'b0;
    end else begin
      if (vote_ready) begin
        q_valid <= vote_valid;
      end
      v_valid <= v_load || (v_valid && !decide);
    end
  end

  always_ff @(posedge clk) begin
    if (vote_ready && vote_valid) begin
      q_joint <= vote_data[60:59];
      q_key   <= vote_data[58:0] ^ SIGN_FLIP;
    end
    if (v_load) begin
      v_joint <= q_joint;
      v_key   <= q_key;
    end
    part_above[3] <= compare_key[58:45] > compare_min[58:45];
    part_equal[3] <= compare_key[58:45] == compare_min[58:45];
    part_above[2] <= compare_key[44:30] > compare_min[44:30];
    part_equal[2] <= compare_key[44:30] == compare_min[44:30];
    part_above[1] <= compare_key[29:15] > compare_min[29:15];
    part_equal[1] <= compare_key[29:15] == compare_min[29:15];
    part_above[0] <= compare_key[14:0] > compare_min[14:0];
  end

  // DECISION
  // A fill needs no compare. A vote for a full joint enters only with a key
  // above the joint's smallest, and then takes that slot.
  logic [6:0] d_count;
  logic [5:0] d_slot;
  logic [2:0] d_levels;
  logic       key_above;
  logic       fill;
  logic       replace;

  assign key_above = part_above[3] || (part_equal[3] && (part_above[2] || (part_equal[2] && (part_above[1] || (part_equal[1] && part_above[0])))));

  assign d_count  = count[v_joint];
  assign d_slot   = d_count[6] ? min_slot[v_joint] : d_count[5:0];
  assign d_levels = d_count[6] ? 3'd6 : trailing_ones(d_count[5:0]);
  assign fill     = decide && !d_count[6];
  assign replace  = decide && d_count[6] && key_above;

  // WALK
  // A walk reads, from level 1 up, the smallest record of the sibling subtree
  // at each level whose subtree is complete, then writes the vote. A fill of
  // slot c walks as many levels as c has trailing ones, a replacement all six,
  // so it holds the bank for seven cycles.
  logic [1:0]  w_joint;
  logic [5:0]  w_slot;
  logic [58:0] w_key;
  logic [2:0]  w_level;                    // level of the next read
  logic [2:0]  w_levels;
  logic [5:0]  sibling;

  always_comb begin
    case (w_level)
      3'd2: sibling = {w_slot[5:1] ^ 5'd1, level1[w_joint][w_slot[5:1] ^ 5'd1]};
      3'd3: sibling = {w_slot[5:2] ^ 4'd1, level2[w_joint][w_slot[5:2] ^ 4'd1]};
      3'd4: sibling = {w_slot[5:3] ^ 3'd1, level3[w_joint][w_slot[5:3] ^ 3'd1]};
      3'd5: sibling = {w_slot[5:4] ^ 2'd1, level4[w_joint][w_slot[5:4] ^ 2'd1]};
      default: sibling = {!w_slot[5], level5[w_joint][!w_slot[5]]};
    endcase
  end

  // Read tags travel with the read: first and last level, level, slot read,
  // the walk's path slot and joint.
  logic        cmd_read;
  logic        cmd_first;
  logic        cmd_last;
  logic [2:0]  cmd_level;
  logic [5:1]  cmd_path;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walking           <= 1'b0;
      sram_ce           <= 1'b0;
      sram_we           <= 1'b0;
      cmd_read          <= 1'b0;
      replacement_pulse <= 1'b0;
    end else begin
      replacement_pulse <= replace;
      sram_ce           <= 1'b0;
      sram_we           <= 1'b0;
      cmd_read          <= 1'b0;
      if (walking) begin
        sram_ce <= 1'b1;
        if (w_level > w_levels) begin
          sram_we <= 1'b1;
          walking <= 1'b0;
        end else begin
          cmd_read <= 1'b1;
        end
      end else if (fill || replace) begin
        sram_ce  <= 1'b1;
        sram_we  <= d_levels == 3'd0;
        cmd_read <= d_levels != 3'd0;
        walking  <= d_levels != 3'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (walking) begin
      w_level    <= w_level + 3'd1;
      cmd_first  <= 1'b0;
      cmd_last   <= w_level == w_levels;
      cmd_level  <= w_level;
      cmd_path   <= w_slot[5:1];
      sram_addr  <= {w_joint, (w_level > w_levels) ? w_slot : sibling};
    end else begin
      w_joint    <= v_joint;
      w_slot     <= d_slot;
      w_key      <= v_key;
      w_level    <= 3'd2;
      w_levels   <= d_levels;
      cmd_first  <= 1'b1;
      cmd_last   <= d_levels == 3'd1;
      cmd_level  <= 3'd1;
      cmd_path   <= d_slot[5:1];
      sram_addr  <= {v_joint, (d_levels == 3'd0) ? d_slot : (d_slot ^ 6'd1)};
    end
  end

  // The walk key is loaded with the first command and held to the write.
  assign sram_wdata = {5'd0, w_key ^ SIGN_FLIP};

  // FOLD
  // Read data is registered one cycle after the read and folded the next.
  // The walk's own key starts the fold when the first record arrives; by then
  // any earlier walk has folded its last record.
  logic        read_valid [2];
  logic        read_first [2];
  logic        read_last [2];
  logic [2:0]  read_level [2];
  logic [5:0]  read_slot [2];
  logic [5:1]  read_path [2];
  logic [1:0]  read_joint [2];
  logic [58:0] fold_key;
  logic [58:0] best_key;
  logic [5:0]  best_slot;
  logic        fold_take;
  logic [58:0] next_key;
  logic [5:0]  next_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid[0] <= 1'b0;
      read_valid[1] <= 1'b0;
    end else begin
      read_valid[0] <= cmd_read;
      read_valid[1] <= read_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    read_first[0] <= cmd_first;
    read_last[0]  <= cmd_last;
    read_level[0] <= cmd_level;
    read_slot[0]  <= sram_addr[5:0];
    read_path[0]  <= cmd_path;
    read_joint[0] <= sram_addr[7:6];
    read_first[1] <= read_first[0];
    read_last[1]  <= read_last[0];
    read_level[1] <= read_level[0];
    read_slot[1]  <= read_slot[0];
    read_path[1]  <= read_path[0];
    read_joint[1] <= read_joint[0];
    fold_key      <= sram_rdata ^ SIGN_FLIP;
    if (read_valid[0] && read_first[0]) begin
      best_key  <= w_key;
      best_slot <= w_slot;
    end else if (read_valid[1]) begin
      best_key  <= next_key;
      best_slot <= next_slot;
    end
  end

  assign fold_take = fold_key < best_key;
  assign next_key  = fold_take ? fold_key : best_key;
  assign next_slot = fold_take ? read_slot[1] : best_slot;

  // The root is written as it folds, since the next decision on the joint
  // needs it in the following cycle. Lower nodes are written a cycle later
  // from the registered result, which keeps the compare off their wide fanout;
  // no walk reads a node earlier than two cycles after its fold.
  logic       node_valid;
  logic [2:0] node_level;
  logic [5:1] node_path;
  logic [1:0] node_joint;

  always_ff @(posedge clk) begin
    if (read_valid[1] && (read_level[1] == 3'd6)) begin
      min_key[read_joint[1]]  <= next_key;
      min_slot[read_joint[1]] <= next_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      node_valid   <= 1'b0;
      root_written <= 4'd0;
    end else begin
      node_valid <= read_valid[1] && (read_level[1] != 3'd6);
      for (int joint = 0; joint < 4; joint++) begin
        root_written[joint] <= read_valid[1] && (read_level[1] == 3'd6) && (read_joint[1] == 2'(joint));
      end
    end
  end

  always_ff @(posedge clk) begin
    node_level <= read_level[1];
    node_path  <= read_path[1];
    node_joint <= read_joint[1];
    if (node_valid) begin
      case (node_level)
        3'd1: level1[node_joint][node_path[5:1]] <= best_slot[0];
        3'd2: level2[node_joint][node_path[5:2]] <= best_slot[1:0];
        3'd3: level3[node_joint][node_path[5:3]] <= best_slot[2:0];
        3'd4: level4[node_joint][node_path[5:4]] <= best_slot[3:0];
        default: level5[node_joint][node_path[5]] <= best_slot[4:0];
      endcase
    end
  end

  // COUNTS AND FLAGS
  // The swap clears only while every walk has finished.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      min_valid  <= 4'd0;
      joint_busy <= 4'd0;
      for (int joint = 0; joint < 4; joint++) begin
        count[joint] <= 7'd0;
      end
    end else if (clear) begin
      min_valid  <= 4'd0;
      joint_busy <= 4'd0;
      for (int joint = 0; joint < 4; joint++) begin
        count[joint] <= 7'd0;
      end
    end else begin
      if (fill) begin
        count[v_joint] <= d_count + 7'd1;
      end
      if ((fill || replace) && (d_levels != 3'd0)) begin
        joint_busy[v_joint] <= 1'b1;
      end
      if (read_valid[1] && read_last[1]) begin
        joint_busy[read_joint[1]] <= 1'b0;
        if (read_level[1] == 3'd6) begin
          min_valid[read_joint[1]] <= 1'b1;
        end
      end
    end
  end

  // OUTPUTS
  always_comb begin
    for (int joint = 0; joint < 4; joint++) begin
      fill_count[7*joint +: 7]      = count[joint];
      joint_full[joint]             = min_valid[joint];
      joint_min_key[59*joint +: 59] = min_key[joint];
    end
  end

  assign update_idle = !q_valid && !v_valid && !walking && !sram_ce && (joint_busy == 4'd0) && !node_valid;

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

  a_clear_when_idle : assert property (@(posedge clk) disable iff (!checking || rst_n !== 1'b1) clear |-> update_idle);
  a_full_known : assert property (@(posedge clk) disable iff (!checking || rst_n !== 1'b1) decide && d_count[6] |-> min_valid[v_joint]);
  a_compare_fresh : assert property (@(posedge clk) disable iff (!checking || rst_n !== 1'b1) decide && d_count[6] |-> key_above == (v_key > min_key[v_joint]));
  a_one_fold : assert property (@(posedge clk) disable iff (!checking || rst_n !== 1'b1) read_valid[0] && read_first[0] |-> !read_valid[1]);

endmodule
