// One mean-shift kernel lane, serving the four joints of one vote bank in turn.
module fve_meanshift_lane #(
  parameter int BANK = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [15:0] bandwidth,
  input  logic [3:0]  iterations,
  input  logic [15:0] stop,
  input  logic [27:0] counts,
  output logic        read_enable,
  output logic [7:0]  read_address,
  input  logic [58:0] read_data,
  output logic        result_valid,
  output logic [63:0] result_data,
  input  logic        result_taken,
  output logic        lane_busy
);

  typedef enum logic [2:0] {
    IDLE,
    JOINT,
    READ,
    DRAIN,
    DIVIDE,
    UPDATE,
    RESULT
  } state_t;

  state_t             state;
  logic [1:0]         joint;               // local joint, bank joint number div 4
  logic [6:0]         count;
  logic [5:0]         slot;
  logic [3:0]         iteration;
  logic signed [15:0] mean [3];
  logic signed [15:0] next_mean [3];
  logic               result_invalid;
  logic               result_converged;

  // A bound test lower <= value <= upper on 18-bit words, made in two parts
  // of 9 bits whose flags are registered and joined in the next cycle.
  function automatic logic [5:0] bound_parts(input logic [17:0] value, input logic [17:0] lower, input logic [17:0] upper);
    logic [5:0] parts;
    parts[5] = signed'(value[17:9]) > signed'(lower[17:9]);
    parts[4] = value[17:9] == lower[17:9];
    parts[3] = value[8:0] >= lower[8:0];
    parts[2] = signed'(value[17:9]) < signed'(upper[17:9]);
    parts[1] = value[17:9] == upper[17:9];
    parts[0] = value[8:0] <= upper[8:0];
    return parts;
  endfunction

  function automatic logic bound_inside(input logic [5:0] parts);
    return (parts[5] || (parts[4] && parts[3])) && (parts[2] || (parts[1] && parts[0]));
  endfunction

  // BOUNDS
  // One pair of bounds serves both tests: mean -/+ bandwidth for the kernel,
  // and mean -/+ stop while DIVIDE runs, for the stop test. They are
  // registered from the mean in two cycles, bits 8:0 with their carry first
  // and then bits 17:9. The mean changes only in JOINT and UPDATE, three
  // cycles before the next kernel test, and the stop bounds are ready two
  // cycles into DIVIDE.
  logic [15:0] bound_step;
  logic [9:0]  bound_lower_low [3];
  logic [9:0]  bound_upper_low [3];
  logic [17:0] bound_lower [3];
  logic [17:0] bound_upper [3];
  logic [8:0]  mean_high [3];

  assign bound_step = (state == DIVIDE) ? stop : bandwidth;

  always_comb begin
    for (int axis = 0; axis < 3; axis++) begin
      mean_high[axis] = {{2{mean[axis][15]}}, mean[axis][15:9]};
    end
  end

  always_ff @(posedge clk) begin
    for (int axis = 0; axis < 3; axis++) begin
      bound_lower_low[axis] <= {1'b0, mean[axis][8:0]} - {1'b0, bound_step[8:0]};
      bound_upper_low[axis] <= {1'b0, mean[axis][8:0]} + {1'b0, bound_step[8:0]};
      bound_lower[axis]     <= {mean_high[axis] - {2'd0, bound_step[15:9]} - {8'd0, bound_lower_low[axis][9]}, bound_lower_low[axis][8:0]};
      bound_upper[axis]     <= {mean_high[axis] + {2'd0, bound_step[15:9]} + {8'd0, bound_upper_low[axis][9]}, bound_upper_low[axis][8:0]};
    end
  end

  // ACCUMULATE
  // Read data arrives two cycles after read_enable. The kernel test is made
  // in parts as it is registered here and joined a cycle later. Coordinates
  // are summed with their sign bit flipped, as X + 2^15, so every sum is
  // positive and the division needs no sign; the quotient then carries the
  // same offset.
  logic [1:0]         read_delay;
  logic               kernel_valid;
  logic [5:0]         kernel_parts [3];
  logic [10:0]        kernel_weight;
  logic [15:0]        kernel_axis [3];
  logic               pipe_empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_delay   <= 2'd0;
      kernel_valid <= 1'b0;
    end else begin
      read_delay   <= {read_delay[0], read_enable};
      kernel_valid <= read_delay[1];
    end
  end

  always_ff @(posedge clk) begin
    kernel_weight <= read_data[58:48];
    for (int axis = 0; axis < 3; axis++) begin
      kernel_parts[axis] <= bound_parts(18'(signed'(read_data[47-16*axis -: 16])), bound_lower[axis], bound_upper[axis]);
      kernel_axis[axis]  <= read_data[47-16*axis -: 16] ^ 16'h8000;
    end
  end

  // PRODUCTS
  // Weight (6 and 5 bits) times coordinate (8 and 8 bits) as four partial
  // products, so that no carry runs further than 14 bits. A vote outside the
  // kernel is dropped by product_take at the sums.
  logic               product_valid;
  logic               product_take;
  logic [10:0]        product_weight;
  logic [13:0]        product_ll [3];      // weight 5:0, coordinate 7:0
  logic [13:0]        product_lh [3];      // weight 5:0, coordinate 15:8
  logic [12:0]        product_hl [3];      // weight 10:6, coordinate 7:0
  logic [12:0]        product_hh [3];      // weight 10:6, coordinate 15:8

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_take  <= 1'b0;
    end else begin
      product_valid <= kernel_valid;
      product_take  <= kernel_valid && ((iteration == 4'd1) || (bound_inside(kernel_parts[0]) && bound_inside(kernel_parts[1]) && bound_inside(kernel_parts[2])));
    end
  end

  always_ff @(posedge clk) begin
    product_weight <= kernel_weight;
    for (int axis = 0; axis < 3; axis++) begin
      product_ll[axis] <= kernel_weight[5:0] * kernel_axis[axis][7:0];
      product_lh[axis] <= kernel_weight[5:0] * kernel_axis[axis][15:8];
      product_hl[axis] <= kernel_weight[10:6] * kernel_axis[axis][7:0];
      product_hh[axis] <= kernel_weight[10:6] * kernel_axis[axis][15:8];
    end
  end

  // SUMS
  // Each sum is kept in segments of 11 bits whose carries are added in the
  // next cycle, with the partial products first reduced to two rows by carry-
  // save adders. Two cycles without a product settle the carries, so a sum
  // is read only while pipe_empty holds.
  logic [1:0]         sum_settle;
  logic [32:0]        sum_row [3][4];
  logic [32:0]        sum_save [3][2];
  logic [32:0]        sum_part [3][2];
  logic [10:0]        sum_low [3];
  logic [10:0]        sum_mid [3];
  logic [10:0]        sum_high [3];
  logic [2:0]         sum_carry_low;       // into bit 11
  logic [2:0]         sum_carry_mid;       // into bit 22
  logic [11:0]        low_next [3];
  logic [11:0]        mid_next [3];
  logic [10:0]        high_next [3];
  logic [8:0]         weight_low;
  logic [7:0]         weight_high;
  logic               weight_carry;        // into bit 9
  logic [10:0]        weight_add;
  logic [9:0]         weight_low_next;
  logic [16:0]        weight_sum;
  logic [32:0]        axis_sum [3];

  always_comb begin
    for (int axis = 0; axis < 3; axis++) begin
      sum_row[axis][0] = {sum_high[axis], sum_mid[axis], sum_low[axis]};
      sum_row[axis][1] = product_take ? {6'd0, product_hh[axis], product_ll[axis]} : 33'd0;
      sum_row[axis][2] = product_take ? {11'd0, product_lh[axis], 8'd0} : 33'd0;
      sum_row[axis][3] = product_take ? {14'd0, product_hl[axis], 6'd0} : 33'd0;

      sum_save[axis][0] = sum_row[axis][0] ^ sum_row[axis][1] ^ sum_row[axis][2];
      sum_save[axis][1] = ((sum_row[axis][0] & sum_row[axis][1]) | (sum_row[axis][0] & sum_row[axis][2]) | (sum_row[axis][1] & sum_row[axis][2])) << 1;
      sum_part[axis][0] = sum_save[axis][0] ^ sum_save[axis][1] ^ sum_row[axis][3];
      sum_part[axis][1] = ((sum_save[axis][0] & sum_save[axis][1]) | (sum_save[axis][0] & sum_row[axis][3]) | (sum_save[axis][1] & sum_row[axis][3])) << 1;

      low_next[axis]  = {1'b0, sum_part[axis][0][10:0]} + {1'b0, sum_part[axis][1][10:0]};
      mid_next[axis]  = {1'b0, sum_part[axis][0][21:11]} + {1'b0, sum_part[axis][1][21:11]} + {11'd0, sum_carry_low[axis]};
      high_next[axis] = sum_part[axis][0][32:22] + sum_part[axis][1][32:22] + {10'd0, sum_carry_mid[axis]};
      axis_sum[axis]  = {sum_high[axis], sum_mid[axis], sum_low[axis]};
    end
    weight_add      = product_take ? product_weight : 11'd0;
    weight_low_next = {1'b0, weight_low} + {1'b0, weight_add[8:0]};
    weight_sum      = {weight_high, weight_low};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_settle <= 2'd0;
    end else begin
      sum_settle <= {sum_settle[0], product_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (state == JOINT || state == UPDATE) begin
      weight_low    <= 9'd0;
      weight_high   <= 8'd0;
      weight_carry  <= 1'b0;
      sum_carry_low <= 3'd0;
      sum_carry_mid <= 3'd0;
      for (int axis = 0; axis < 3; axis++) begin
        sum_low[axis]  <= 11'd0;
        sum_mid[axis]  <= 11'd0;
        sum_high[axis] <= 11'd0;
      end
    end else begin
      weight_low   <= weight_low_next[8:0];
      weight_carry <= weight_low_next[9];
      weight_high  <= weight_high + {6'd0, weight_add[10:9]} + {7'd0, weight_carry};
      for (int axis = 0; axis < 3; axis++) begin
        sum_low[axis]       <= low_next[axis][10:0];
        sum_carry_low[axis] <= low_next[axis][11];
        sum_mid[axis]       <= mid_next[axis][10:0];
        sum_carry_mid[axis] <= mid_next[axis][11];
        sum_high[axis]      <= high_next[axis];
      end
    end
  end

  assign pipe_empty = !read_enable && (read_delay == 2'd0) && !kernel_valid && !product_valid && (sum_settle == 2'd0);

  // DIVIDE
  // floor(sum / weight_sum) one quotient bit a cycle. The offset mean lies
  // below 2^16, so sum < weight_sum * 2^16 and sixteen quotient bits
  // suffice; the first partial remainder is sum >> 16, already below the
  // divisor. The trial subtraction is split at bit 9, with the upper part
  // formed for both borrows. Step 18 leaves a cycle for the stop test of the
  // last axis.
  logic [1:0]         div_axis;
  logic [4:0]         div_step;
  logic [15:0]        div_low;
  logic [16:0]        div_remainder;
  logic [15:0]        div_quotient;
  logic [32:0]        div_sum;
  logic [17:0]        div_trial;
  logic [9:0]         trial_low;
  logic [9:0]         trial_high;
  logic [9:0]         trial_high_borrow;
  logic [9:0]         trial_upper;
  logic               div_take;

  always_comb begin
    case (div_axis)
      2'd0: div_sum = axis_sum[0];
      2'd1: div_sum = axis_sum[1];
      default: div_sum = axis_sum[2];
    endcase
  end

  assign div_trial         = {div_remainder, div_low[15]};
  assign trial_low         = {1'b0, div_trial[8:0]} - {1'b0, weight_sum[8:0]};
  assign trial_high        = {1'b0, div_trial[17:9]} - {2'd0, weight_sum[16:9]};
  assign trial_high_borrow = {1'b0, div_trial[17:9]} - {2'd0, weight_sum[16:9]} - 10'd1;
  assign trial_upper       = trial_low[9] ? trial_high_borrow : trial_high;
  assign div_take          = !trial_upper[9];

  always_ff @(posedge clk) begin
    if (state == DIVIDE) begin
      if (div_step == 5'd0) begin
        div_remainder <= div_sum[32:16];
        div_low       <= div_sum[15:0];
        div_quotient  <= 16'd0;
      end else if (div_step <= 5'd16) begin
        div_remainder <= div_take ? 17'({trial_upper[8:0], trial_low[8:0]}) : div_trial[16:0];
        div_low       <= {div_low[14:0], 1'b0};
        div_quotient  <= {div_quotient[14:0], div_take};
      end else if (div_step == 5'd17) begin
        next_mean[div_axis] <= signed'(div_quotient ^ 16'h8000);
      end
    end
  end

  // STOP TEST
  // |next_mean - mean| <= stop is tested against the bounds in parts,
  // registered a cycle after the new mean of each axis is written and
  // joined in UPDATE.
  logic [5:0] stop_parts [3];
  logic [2:0] axis_small;
  logic       shift_small;

  always_ff @(posedge clk) begin
    for (int axis = 0; axis < 3; axis++) begin
      stop_parts[axis] <= bound_parts(18'(next_mean[axis]), bound_lower[axis], bound_upper[axis]);
    end
  end

  always_comb begin
    for (int axis = 0; axis < 3; axis++) begin
      axis_small[axis] = bound_inside(stop_parts[axis]);
    end
  end

  assign shift_small = &axis_small;

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state        <= IDLE;
      joint        <= 2'd0;
      read_enable  <= 1'b0;
    end else begin
      read_enable  <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            joint <= 2'd0;
            state <= JOINT;
          end
        end
        JOINT: begin
          count            <= counts[7*joint +: 7];
          iteration        <= 4'd1;
          slot             <= 6'd0;
          result_converged <= 1'b0;
          for (int axis = 0; axis < 3; axis++) begin
            mean[axis] <= 16'sd0;
          end
          if (counts[7*joint +: 7] == 7'd0) begin
            result_invalid <= 1'b1;
            state          <= RESULT;
          end else begin
            result_invalid <= 1'b0;
            read_enable    <= 1'b1;
            state          <= READ;
          end
        end
        READ: begin
          if ({1'b0, slot} + 7'd1 == count) begin
            state <= DRAIN;
          end else begin
            slot        <= slot + 6'd1;
            read_enable <= 1'b1;
          end
        end
        DRAIN: begin
          if (pipe_empty) begin
            div_axis <= 2'd0;
            div_step <= 5'd0;
            if (weight_sum == 17'd0) begin
              result_invalid <= 1'b1;
              state          <= RESULT;
            end else begin
              state <= DIVIDE;
            end
          end
        end
        DIVIDE: begin
          if (div_step == 5'd18) begin
            div_step <= 5'd0;
            if (div_axis == 2'd2) begin
              state <= UPDATE;
            end else begin
              div_axis <= div_axis + 2'd1;
            end
          end else begin
            div_step <= div_step + 5'd1;
          end
        end
        UPDATE: begin
          for (int axis = 0; axis < 3; axis++) begin
            mean[axis] <= next_mean[axis];
          end
          slot <= 6'd0;
          if ((iteration != 4'd1) && shift_small) begin
            result_converged <= 1'b1;
            state            <= RESULT;
          end else if ((iteration >= iterations) || iteration[3]) begin
            state <= RESULT;
          end else begin
            iteration   <= iteration + 4'd1;
            read_enable <= 1'b1;
            state       <= READ;
          end
        end
        RESULT: begin
          if (result_taken) begin
            joint <= joint + 2'd1;
            if (joint == 2'd3) begin
              state <= IDLE;
            end else begin
              state <= JOINT;
            end
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign read_address = {joint, slot};

  // RESULT BEAT
  // The beat is held until the pose output takes it. The mean is still 0
  // when a joint ends without a division, as the invalid beat requires.
  logic [2:0] iterations_run;

  assign iterations_run = 3'(iteration - 4'd1);

  assign result_valid = state == RESULT;
  assign result_data  = {mean[2], mean[1], mean[0], count, iterations_run, result_converged, result_invalid, joint, 2'(BANK)};

  assign lane_busy = state != IDLE;

endmodule
