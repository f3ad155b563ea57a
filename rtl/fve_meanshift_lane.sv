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

  // ACCUMULATE
  // Read data arrives two cycles after read_enable. The kernel test is made
  // as it is registered here, the products follow, and the sums take only the
  // votes inside the kernel. Each product is kept as two partial products,
  // weight bits 5:0 and 10:6, which the sum adds.
  logic [1:0]         read_delay;
  logic               kernel_valid;
  logic               kernel_in;
  logic [10:0]        kernel_weight;
  logic signed [15:0] kernel_axis [3];
  logic               product_valid;
  logic               product_in_kernel;
  logic [10:0]        product_weight;
  logic signed [21:0] product_low [3];
  logic signed [20:0] product_high [3];
  logic [16:0]        weight_sum;
  logic signed [32:0] axis_sum [3];
  logic               in_kernel;
  logic               pipe_empty;

  // |value - mean| <= bandwidth, tested as two differences against the bound
  always_comb begin
    in_kernel = 1'b1;
    for (int axis = 0; axis < 3; axis++) begin
      logic signed [17:0] above;
      logic signed [17:0] below;
      above     = 18'(signed'(read_data[47-16*axis -: 16])) - 18'(mean[axis]);
      below     = 18'(mean[axis]) - 18'(signed'(read_data[47-16*axis -: 16]));
      in_kernel = in_kernel && (above <= signed'({2'd0, bandwidth})) && (below <= signed'({2'd0, bandwidth}));
    end
    in_kernel = in_kernel || (iteration == 4'd1);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_delay    <= 2'd0;
      kernel_valid  <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      read_delay    <= {read_delay[0], read_enable};
      kernel_valid  <= read_delay[1];
      product_valid <= kernel_valid;
    end
  end

  always_ff @(posedge clk) begin
    kernel_in         <= in_kernel;
    kernel_weight     <= read_data[58:48];
    product_in_kernel <= kernel_in;
    product_weight    <= kernel_weight;
    for (int axis = 0; axis < 3; axis++) begin
      kernel_axis[axis]  <= signed'(read_data[47-16*axis -: 16]);
      product_low[axis]  <= 22'($signed({1'b0, kernel_weight[5:0]}) * kernel_axis[axis]);
      product_high[axis] <= 21'($signed({1'b0, kernel_weight[10:6]}) * kernel_axis[axis]);
    end
    if (state == JOINT || state == UPDATE) begin
      weight_sum <= 17'd0;
      for (int axis = 0; axis < 3; axis++) begin
        axis_sum[axis] <= 33'sd0;
      end
    end else if (product_valid && product_in_kernel) begin
      weight_sum <= weight_sum + {6'd0, product_weight};
      for (int axis = 0; axis < 3; axis++) begin
        axis_sum[axis] <= axis_sum[axis] + 33'(product_low[axis]) + (33'(product_high[axis]) <<< 6);
      end
    end
  end

  assign pipe_empty = !read_enable && (read_delay == 2'd0) && !kernel_valid && !product_valid;

  // DIVIDE
  // floor(sum / weight_sum) one quotient bit a cycle. The mean lies within
  // the votes' range, so |sum| < weight_sum * 2^16 and sixteen quotient bits
  // suffice; the first partial remainder is |sum| >> 16, already below the divisor.
  logic [1:0]         div_axis;
  logic [4:0]         div_step;
  logic               div_negative;
  logic [15:0]        div_low;
  logic [16:0]        div_remainder;
  logic [15:0]        div_quotient;
  logic signed [32:0] div_sum;
  logic [31:0]        div_magnitude;
  logic [17:0]        div_trial;
  logic               div_take;
  logic [15:0]        div_result;

  always_comb begin
    case (div_axis)
      2'd0: div_sum = axis_sum[0];
      2'd1: div_sum = axis_sum[1];
      default: div_sum = axis_sum[2];
    endcase
  end

  assign div_magnitude = div_sum[32] ? 32'(-div_sum) : div_sum[31:0];

  assign div_trial  = {div_remainder, div_low[15]};
  assign div_take   = div_trial >= {1'b0, weight_sum};
  assign div_result = div_negative ? 16'(16'd0 - (div_quotient + 16'(div_remainder != 17'd0))) : div_quotient;

  always_ff @(posedge clk) begin
    if (state == DIVIDE) begin
      if (div_step == 5'd0) begin
        div_negative  <= div_sum[32];
        div_remainder <= {1'b0, div_magnitude[31:16]};
        div_low       <= div_magnitude[15:0];
        div_quotient  <= 16'd0;
      end else if (div_step <= 5'd16) begin
        div_remainder <= div_take ? 17'(div_trial - {1'b0, weight_sum}) : div_trial[16:0];
        div_low       <= {div_low[14:0], 1'b0};
        div_quotient  <= {div_quotient[14:0], div_take};
      end else begin
        next_mean[div_axis] <= signed'(div_result);
      end
    end
  end

  // STOP TEST
  logic shift_small;

  always_comb begin
    shift_small = 1'b1;
    for (int axis = 0; axis < 3; axis++) begin
      logic signed [17:0] above;
      logic signed [17:0] below;
      above       = 18'(next_mean[axis]) - 18'(mean[axis]);
      below       = 18'(mean[axis]) - 18'(next_mean[axis]);
      shift_small = shift_small && (above <= signed'({2'd0, stop})) && (below <= signed'({2'd0, stop}));
    end
  end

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
          if (div_step == 5'd17) begin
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
