// Update engine of one vote bank: keeps the 64 largest keys of each of its four joints.
module fve_vote_update (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        vote_valid,
  input  logic [60:0] vote_data,
  output logic        vote_ready,
  input  logic        clear,
  output logic        sram_ce,
  output logic        sram_we,
  output logic [7:0]  sram_addr,
  output logic [63:0] sram_wdata,
  input  logic [58:0] sram_rdata,
  output logic [27:0] fill_count,
  output logic [3:0]  joint_full,
  output logic [43:0] joint_weakest,
  output logic        replacement_pulse,
  output logic        update_idle
);

  // Keys compare as unsigned numbers once the sign bits of X, Y and Z are flipped.
  localparam logic [58:0] SIGN_FLIP = {11'd0, 16'h8000, 16'h8000, 16'h8000};

  typedef enum logic [2:0] {
    IDLE,
    SCAN,
    MINIMA,
    REREAD,
    DRAIN,
    FINISH
  } state_t;

  state_t state;

  // VOTE REGISTER
  logic        v_valid;
  logic [1:0]  v_joint;
  logic [58:0] v_key;

  assign vote_ready = state == IDLE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      v_valid <= 1'b0;
    end else if (vote_ready) begin
      v_valid <= vote_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (vote_ready && vote_valid) begin
      v_joint <= vote_data[60:59];
      v_key   <= vote_data[58:0] ^ SIGN_FLIP;
    end
  end

  // JOINT STATE
  // Per joint the smallest key and its slot are kept in flops, and per group
  // of eight slots only the slot of the group's smallest key; that key is read
  // back from the bank when it is needed.
  logic [6:0]  count [4];
  logic [3:0]  min_valid;                  // smallest key known, the joint holds 64 votes
  logic [58:0] joint_min_key [4];
  logic [5:0]  joint_min_slot [4];
  logic [2:0]  group_min_slot [4][8];

  // DECISION
  // A fill needs no compare. Only a full joint's vote is compared with the
  // joint's smallest key, and only the replacement depends on the result.
  logic [6:0]  d_count;
  logic        decide;
  logic        fill;
  logic        replace;

  assign decide  = (state == IDLE) && v_valid;
  assign d_count = count[v_joint];
  assign fill    = decide && !d_count[6];
  assign replace = decide && d_count[6] && (v_key > joint_min_key[v_joint]);

  // READ SEQUENCES
  // SCAN reads all 64 slots of a joint once it fills, keeping each group's
  // smallest slot, and MINIMA then folds the eight group minima into the
  // joint's smallest key. REREAD follows a replacement: the eight slots of the
  // replaced slot's group, then the smallest record of each other group.
  logic [1:0]  r_joint;
  logic [2:0]  r_group;
  logic [5:0]  r_count;
  logic [2:0]  r_other;
  logic        cmd_start;                // first record of a minimum
  logic        cmd_group_end;            // last record of a group
  logic        cmd_last;
  logic [2:0]  cmd_group;

  logic        read_issued;              // SRAM read data valid this cycle, folded the next
  logic        fold_valid;
  logic [2:0]  read_flags [2];
  logic [5:0]  read_slot [2];
  logic [2:0]  read_group [2];
  logic [58:0] fold_key;
  logic        fold_start;
  logic        fold_group_end;
  logic        fold_last;
  logic [2:0]  fold_group;
  logic [5:0]  fold_slot;
  logic [58:0] fold_min_key;
  logic [5:0]  fold_min_slot;
  logic        fold_take;
  logic [2:0]  fold_next_slot;

  assign r_other = (r_count[2:0] >= r_group) ? (r_count[2:0] + 3'd1) : r_count[2:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state             <= IDLE;
      sram_ce           <= 1'b0;
      sram_we           <= 1'b0;
      replacement_pulse <= 1'b0;
      min_valid         <= 4'd0;
      for (int joint = 0; joint < 4; joint++) begin
        count[joint] <= 7'd0;
      end
    end else begin
      replacement_pulse <= replace;
      sram_ce           <= 1'b0;
      sram_we           <= 1'b0;
      if (clear) begin
        min_valid <= 4'd0;
        for (int joint = 0; joint < 4; joint++) begin
          count[joint] <= 7'd0;
        end
      end
      case (state)
        IDLE: begin
          if (fill) begin
            sram_ce        <= 1'b1;
            sram_we        <= 1'b1;
            count[v_joint] <= d_count + 7'd1;
            if (d_count == 7'd63) begin
              state <= SCAN;
            end
          end else if (replace) begin
            sram_ce <= 1'b1;
            sram_we <= 1'b1;
            state   <= REREAD;
          end
        end
        SCAN: begin
          sram_ce <= 1'b1;
          if (r_count == 6'd63) begin
            state <= MINIMA;
          end
        end
        MINIMA: begin
          sram_ce <= 1'b1;
          if (r_count == 6'd7) begin
            state <= DRAIN;
          end
        end
        REREAD: begin
          sram_ce <= 1'b1;
          if (r_count == 6'd14) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (fold_valid && fold_last) begin
            state <= FINISH;
          end
        end
        FINISH: begin
          min_valid[r_joint] <= 1'b1;
          state              <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // SRAM command and sequence counters
  always_ff @(posedge clk) begin
    cmd_start     <= 1'b0;
    cmd_group_end <= 1'b0;
    cmd_last      <= 1'b0;
    case (state)
      IDLE: begin
        sram_wdata <= {5'd0, v_key ^ SIGN_FLIP};
        sram_addr  <= {v_joint, d_count[6] ? joint_min_slot[v_joint] : d_count[5:0]};
        r_joint    <= v_joint;
        r_group    <= joint_min_slot[v_joint][5:3];
        r_count    <= 6'd0;
      end
      SCAN: begin
        sram_addr     <= {r_joint, r_count};
        r_count       <= r_count + 6'd1;
        cmd_start     <= r_count[2:0] == 3'd0;
        cmd_group_end <= r_count[2:0] == 3'd7;
        cmd_group     <= r_count[5:3];
      end
      MINIMA: begin
        sram_addr <= {r_joint, r_count[2:0], group_min_slot[r_joint][r_count[2:0]]};
        r_count   <= r_count + 6'd1;
        cmd_start <= r_count == 6'd0;
        cmd_last  <= r_count == 6'd7;
      end
      REREAD: begin
        if (r_count[3]) begin
          sram_addr <= {r_joint, r_other, group_min_slot[r_joint][r_other]};
        end else begin
          sram_addr <= {r_joint, r_group, r_count[2:0]};
        end
        r_count       <= r_count + 6'd1;
        cmd_start     <= r_count == 6'd0;
        cmd_group_end <= r_count == 6'd7;
        cmd_group     <= r_group;
        cmd_last      <= r_count == 6'd14;
      end
      FINISH: begin
        joint_min_key[r_joint]  <= fold_min_key;
        joint_min_slot[r_joint] <= fold_min_slot;
      end
      default: begin
      end
    endcase
  end

  // FOLD
  // Read data is registered one cycle after the read and folded the next.
  assign {fold_start, fold_group_end, fold_last} = read_flags[1];
  assign fold_group     = read_group[1];
  assign fold_slot      = read_slot[1];
  assign fold_take      = fold_start || (fold_key < fold_min_key);
  assign fold_next_slot = fold_take ? fold_slot[2:0] : fold_min_slot[2:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
      fold_valid  <= 1'b0;
    end else begin
      read_issued <= sram_ce && !sram_we;
      fold_valid  <= read_issued;
    end
  end

  always_ff @(posedge clk) begin
    read_flags[0] <= {cmd_start, cmd_group_end, cmd_last};
    read_flags[1] <= read_flags[0];
    read_slot[0]  <= sram_addr[5:0];
    read_slot[1]  <= read_slot[0];
    read_group[0] <= cmd_group;
    read_group[1] <= read_group[0];
    fold_key      <= sram_rdata ^ SIGN_FLIP;
    if (fold_valid) begin
      if (fold_take) begin
        fold_min_key  <= fold_key;
        fold_min_slot <= fold_slot;
      end
      if (fold_group_end) begin
        group_min_slot[r_joint][fold_group] <= fold_next_slot;
      end
    end
  end

  // OUTPUTS
  always_comb begin
    for (int joint = 0; joint < 4; joint++) begin
      fill_count[7*joint +: 7]      = count[joint];
      joint_full[joint]             = min_valid[joint];
      joint_weakest[11*joint +: 11] = joint_min_key[joint][58:48];
    end
  end

  assign update_idle = (state == IDLE) && !v_valid && !sram_ce;

  // ASSERTIONS
  a_clear_when_idle : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) clear |-> update_idle);
  a_full_known : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) decide && d_count[6] |-> min_valid[v_joint]);

endmodule
