// Core-side register file: configuration, status, counters and the model-load window.
module fve_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        access_valid,
  input  logic        access_write,
  input  logic [9:0]  access_addr,
  input  logic [31:0] access_wdata,
  output logic        access_done,
  output logic [31:0] access_rdata,
  output logic        access_error,
  output logic        cfg_run,
  output logic        flush_pulse,
  output logic [9:0]  cfg_frame_width,
  output logic [8:0]  cfg_frame_height,
  output logic [14:0] cfg_depth_min,
  output logic [14:0] cfg_depth_max,
  output logic [15:0] cfg_ms_bandwidth,
  output logic [3:0]  cfg_ms_iterations,
  output logic [15:0] cfg_ms_stop,
  input  logic        ingest_in_frame,
  input  logic        ingest_running,
  input  logic        datapath_idle,
  input  logic        pose_pending,
  input  logic        geometry_error_pulse,
  input  logic [2:0]  pixel_count_add,
  input  logic        conflicts_add_valid,
  input  logic [31:0] conflicts_add,
  input  logic        pose_sent_pulse,
  input  logic [3:0]  replacement_pulse,
  input  logic [3:0]  status_idle,
  input  logic [3:0]  status_error,
  output logic        load_write,
  output logic [9:0]  load_addr,
  output logic [31:0] load_value,
  output logic [15:0] load_header,
  output logic [2:0]  load_engine
);

  // Word addresses (byte offset / 4)
  localparam logic [9:0] ADDR_ID             = 10'h000;
  localparam logic [9:0] ADDR_CONTROL        = 10'h001;
  localparam logic [9:0] ADDR_STATUS         = 10'h002;
  localparam logic [9:0] ADDR_FRAME_WIDTH    = 10'h004;
  localparam logic [9:0] ADDR_FRAME_HEIGHT   = 10'h005;
  localparam logic [9:0] ADDR_DEPTH_MIN      = 10'h006;
  localparam logic [9:0] ADDR_DEPTH_MAX      = 10'h007;
  localparam logic [9:0] ADDR_BACKGROUND     = 10'h008;
  localparam logic [9:0] ADDR_VOTE_THRESHOLD = 10'h009;
  localparam logic [9:0] ADDR_CX0            = 10'h00C;
  localparam logic [9:0] ADDR_CY0            = 10'h00D;
  localparam logic [9:0] ADDR_INV_FX0        = 10'h00E;
  localparam logic [9:0] ADDR_INV_FY0        = 10'h00F;
  localparam logic [9:0] ADDR_CX1            = 10'h010;
  localparam logic [9:0] ADDR_CY1            = 10'h011;
  localparam logic [9:0] ADDR_INV_FX1        = 10'h012;
  localparam logic [9:0] ADDR_INV_FY1        = 10'h013;
  localparam logic [9:0] ADDR_MS_BANDWIDTH   = 10'h014;
  localparam logic [9:0] ADDR_MS_ITERATIONS  = 10'h015;
  localparam logic [9:0] ADDR_MS_STOP        = 10'h016;
  localparam logic [9:0] ADDR_CYCLES         = 10'h018;
  localparam logic [9:0] ADDR_PIXELS         = 10'h019;
  localparam logic [9:0] ADDR_CONFLICTS      = 10'h01A;
  localparam logic [9:0] ADDR_POSES          = 10'h01B;
  localparam logic [9:0] ADDR_REPLACEMENTS   = 10'h01C;
  localparam logic [9:0] ADDR_LOAD_HEADER    = 10'h020;
  localparam logic [9:0] ADDR_LOAD_DATA      = 10'h021;

  localparam logic [31:0] ID_VALUE = 32'h4656_0001;

  // Raw idle must hold this many cycles before STATUS.idle is set. The engines'
  // and the datapath's idle flags arrive through different register stages, so
  // a record passing from one to the other can show both as idle for a cycle.
  localparam logic [2:0] IDLE_SETTLE = 3'd7;

  function automatic logic [31:0] saturating_add(input logic [31:0] count, input logic [31:0] add);
    logic [32:0] sum;
    sum = {1'b0, count} + {1'b0, add};
    return sum[32] ? 32'hFFFF_FFFF : sum[31:0];
  endfunction

  // STATUS INPUTS
  // Registered on arrival, since they come from across the spine.
  logic        in_frame_q;
  logic        running_q;
  logic        datapath_idle_q;
  logic        pose_pending_q;
  logic        geometry_error_q;
  logic [2:0]  pixel_add_q;
  logic        conflicts_valid_q;
  logic [31:0] conflicts_q;
  logic        pose_sent_q;
  logic [3:0]  replacement_q;
  logic [3:0]  engine_idle_q;
  logic [3:0]  engine_error_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_frame_q        <= 1'b0;
      running_q         <= 1'b0;
      datapath_idle_q   <= 1'b0;
      pose_pending_q    <= 1'b0;
      geometry_error_q  <= 1'b0;
      pixel_add_q       <= 3'd0;
      conflicts_valid_q <= 1'b0;
      conflicts_q       <= 32'd0;
      pose_sent_q       <= 1'b0;
      replacement_q     <= 4'd0;
      engine_idle_q     <= 4'd0;
      engine_error_q    <= 4'd0;
    end else begin
      in_frame_q        <= ingest_in_frame;
      running_q         <= ingest_running;
      datapath_idle_q   <= datapath_idle;
      pose_pending_q    <= pose_pending;
      geometry_error_q  <= geometry_error_pulse;
      pixel_add_q       <= pixel_count_add;
      conflicts_valid_q <= conflicts_add_valid;
      conflicts_q       <= conflicts_add;
      pose_sent_q       <= pose_sent_pulse;
      replacement_q     <= replacement_pulse;
      engine_idle_q     <= status_idle;
      engine_error_q    <= status_error;
    end
  end

  // Idle settling
  logic       idle_raw;
  logic [2:0] idle_count;
  logic       idle;

  assign idle_raw = datapath_idle_q && (&engine_idle_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_count <= 3'd0;
    end else if (!idle_raw) begin
      idle_count <= 3'd0;
    end else if (idle_count != IDLE_SETTLE) begin
      idle_count <= idle_count + 3'd1;
    end
  end

  assign idle = idle_raw && (idle_count == IDLE_SETTLE);

  // ACCESS DECODE
  logic listed;
  logic is_load;
  logic load_allowed;
  logic write_access;
  logic load_taken;
  logic load_refused_now;

  always_comb begin
    listed  = 1'b1;
    is_load = 1'b0;
    case (access_addr)
      ADDR_ID, ADDR_CONTROL, ADDR_STATUS,
      ADDR_FRAME_HEIGHT, ADDR_DEPTH_MIN, ADDR_DEPTH_MAX,
      ADDR_MS_BANDWIDTH, ADDR_MS_ITERATIONS, ADDR_MS_STOP,
      ADDR_CYCLES, ADDR_PIXELS, ADDR_CONFLICTS, ADDR_POSES, ADDR_REPLACEMENTS,
      ADDR_LOAD_HEADER: begin
        is_load = 1'b0;
      end
      ADDR_FRAME_WIDTH, ADDR_BACKGROUND, ADDR_VOTE_THRESHOLD,
      ADDR_CX0, ADDR_CY0, ADDR_INV_FX0, ADDR_INV_FY0,
      ADDR_CX1, ADDR_CY1, ADDR_INV_FX1, ADDR_INV_FY1,
      ADDR_LOAD_DATA: begin
        is_load = 1'b1;
      end
      default: begin
        listed = 1'b0;
      end
    endcase
  end

  // Classification stopped and every unit idle
  assign load_allowed = !cfg_run && !running_q && !in_frame_q && idle;

  assign write_access     = access_valid && access_write && listed;
  assign load_taken       = write_access && is_load && load_allowed;
  assign load_refused_now = write_access && is_load && !load_allowed;

  // Plain writes, loads write only when taken
  logic write_plain;

  assign write_plain = write_access && !is_load;

  // Write data cut to the register's width, also used as the beat's data
  logic [31:0] write_value;

  always_comb begin
    case (access_addr)
      ADDR_FRAME_WIDTH:    write_value = {22'd0, access_wdata[9:0]};
      ADDR_BACKGROUND:     write_value = {16'd0, access_wdata[15:0]};
      ADDR_VOTE_THRESHOLD: write_value = {21'd0, access_wdata[10:0]};
      ADDR_CX0, ADDR_CX1:  write_value = {22'd0, access_wdata[9:0]};
      ADDR_CY0, ADDR_CY1:  write_value = {23'd0, access_wdata[8:0]};
      ADDR_INV_FX0, ADDR_INV_FY0,
      ADDR_INV_FX1, ADDR_INV_FY1: write_value = {16'd0, access_wdata[15:0]};
      default:             write_value = access_wdata;
    endcase
  end

  // CONTROL AND STATUS
  logic control_run;
  logic load_refused;
  logic geometry_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control_run    <= 1'b0;
      flush_pulse    <= 1'b0;
      load_refused   <= 1'b0;
      geometry_error <= 1'b0;
    end else begin
      flush_pulse <= 1'b0;

      if (write_plain && (access_addr == ADDR_CONTROL)) begin
        control_run <= access_wdata[0];
        flush_pulse <= access_wdata[1];
      end

      if (load_refused_now) begin
        load_refused <= 1'b1;
      end else if (write_plain && (access_addr == ADDR_STATUS) && access_wdata[3]) begin
        load_refused <= 1'b0;
      end

      // A new error wins over a clear in the same cycle
      if (geometry_error_q) begin
        geometry_error <= 1'b1;
      end else if (write_plain && (access_addr == ADDR_STATUS) && access_wdata[4]) begin
        geometry_error <= 1'b0;
      end
    end
  end

  // CONFIGURATION
  logic [8:0]  frame_height;
  logic [14:0] depth_min;
  logic [14:0] depth_max;
  logic [15:0] ms_bandwidth;
  logic [3:0]  ms_iterations;           // as written, for read-back
  logic [3:0]  ms_iterations_limit;     // 0 taken as 1, over 8 as 8
  logic [15:0] ms_stop;
  logic [18:0] load_window;             // LOAD_HEADER: engine select and header
  logic [9:0]  frame_width;
  logic [15:0] background;
  logic [10:0] vote_threshold;
  logic [9:0]  cx0;
  logic [8:0]  cy0;
  logic [15:0] inv_fx0;
  logic [15:0] inv_fy0;
  logic [9:0]  cx1;
  logic [8:0]  cy1;
  logic [15:0] inv_fx1;
  logic [15:0] inv_fy1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_height        <= 9'd424;
      depth_min           <= 15'd1;
      depth_max           <= 15'd32767;
      ms_bandwidth        <= 16'd100;
      ms_iterations       <= 4'd8;
      ms_iterations_limit <= 4'd8;
      ms_stop             <= 16'd2;
      load_window         <= 19'd0;
    end else if (write_plain) begin
      case (access_addr)
        ADDR_FRAME_HEIGHT: begin
          frame_height <= access_wdata[8:0];
        end
        ADDR_DEPTH_MIN: begin
          depth_min <= access_wdata[14:0];
        end
        ADDR_DEPTH_MAX: begin
          depth_max <= access_wdata[14:0];
        end
        ADDR_MS_BANDWIDTH: begin
          ms_bandwidth <= access_wdata[15:0];
        end
        ADDR_MS_ITERATIONS: begin
          ms_iterations <= access_wdata[3:0];
          if (access_wdata[3:0] == 4'd0) begin
            ms_iterations_limit <= 4'd1;
          end else if (access_wdata[3:0] > 4'd8) begin
            ms_iterations_limit <= 4'd8;
          end else begin
            ms_iterations_limit <= access_wdata[3:0];
          end
        end
        ADDR_MS_STOP: begin
          ms_stop <= access_wdata[15:0];
        end
        ADDR_LOAD_HEADER: begin
          load_window <= access_wdata[18:0];
        end
        default: begin
        end
      endcase
    end
  end

  // Engine configuration copies, written only by a taken load
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_width    <= 10'd512;
      background     <= 16'd20000;
      vote_threshold <= 11'd0;
      cx0            <= 10'd256;
      cy0            <= 9'd212;
      inv_fx0        <= 16'd45965;
      inv_fy0        <= 16'd45965;
      cx1            <= 10'd256;
      cy1            <= 9'd212;
      inv_fx1        <= 16'd45965;
      inv_fy1        <= 16'd45965;
    end else if (load_taken) begin
      case (access_addr)
        ADDR_FRAME_WIDTH: begin
          frame_width <= write_value[9:0];
        end
        ADDR_BACKGROUND: begin
          background <= write_value[15:0];
        end
        ADDR_VOTE_THRESHOLD: begin
          vote_threshold <= write_value[10:0];
        end
        ADDR_CX0: begin
          cx0 <= write_value[9:0];
        end
        ADDR_CY0: begin
          cy0 <= write_value[8:0];
        end
        ADDR_INV_FX0: begin
          inv_fx0 <= write_value[15:0];
        end
        ADDR_INV_FY0: begin
          inv_fy0 <= write_value[15:0];
        end
        ADDR_CX1: begin
          cx1 <= write_value[9:0];
        end
        ADDR_CY1: begin
          cy1 <= write_value[8:0];
        end
        ADDR_INV_FX1: begin
          inv_fx1 <= write_value[15:0];
        end
        ADDR_INV_FY1: begin
          inv_fy1 <= write_value[15:0];
        end
        default: begin
        end
      endcase
    end
  end

  assign cfg_run           = control_run;
  assign cfg_frame_width   = frame_width;
  assign cfg_frame_height  = frame_height;
  assign cfg_depth_min     = depth_min;
  assign cfg_depth_max     = depth_max;
  assign cfg_ms_bandwidth  = ms_bandwidth;
  assign cfg_ms_iterations = ms_iterations_limit;
  assign cfg_ms_stop       = ms_stop;

  // COUNTERS
  // A write clears the counter and drops that cycle's increment.
  logic [31:0] cycles;
  logic [31:0] pixels;
  logic [31:0] conflicts;
  logic [31:0] poses;
  logic [31:0] replacements;
  logic [2:0]  replacement_sum;

  assign replacement_sum = {2'd0, replacement_q[0]} + {2'd0, replacement_q[1]} + {2'd0, replacement_q[2]} + {2'd0, replacement_q[3]};

  // A frame's conflict count is added in two halves over two cycles, because
  // the 32-bit carry and the saturation do not fit one cycle. A write to
  // CONFLICTS in either cycle wins and drops the count. Frame ends come at
  // least three cycles apart, so the counter is still before the second half.
  logic        conflicts_upper_valid;
  logic [16:0] conflicts_lower_sum;
  logic [15:0] conflicts_upper_add;
  logic [16:0] conflicts_upper_sum;

  assign conflicts_upper_sum = {1'b0, conflicts[31:16]} + {1'b0, conflicts_upper_add} + {16'd0, conflicts_lower_sum[16]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      conflicts_upper_valid <= 1'b0;
    end else begin
      conflicts_upper_valid <= conflicts_valid_q && !(write_plain && (access_addr == ADDR_CONFLICTS));
    end
  end

  always_ff @(posedge clk) begin
    conflicts_lower_sum <= {1'b0, conflicts[15:0]} + {1'b0, conflicts_q[15:0]};
    conflicts_upper_add <= conflicts_q[31:16];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycles       <= 32'd0;
      pixels       <= 32'd0;
      conflicts    <= 32'd0;
      poses        <= 32'd0;
      replacements <= 32'd0;
    end else begin
      if (write_plain && (access_addr == ADDR_CYCLES)) begin
        cycles <= 32'd0;
      end else begin
        cycles <= saturating_add(cycles, 32'd1);
      end

      if (write_plain && (access_addr == ADDR_PIXELS)) begin
        pixels <= 32'd0;
      end else begin
        pixels <= saturating_add(pixels, {29'd0, pixel_add_q});
      end

      if (write_plain && (access_addr == ADDR_CONFLICTS)) begin
        conflicts <= 32'd0;
      end else if (conflicts_upper_valid) begin
        conflicts <= conflicts_upper_sum[16] ? 32'hFFFF_FFFF : {conflicts_upper_sum[15:0], conflicts_lower_sum[15:0]};
      end

      if (write_plain && (access_addr == ADDR_POSES)) begin
        poses <= 32'd0;
      end else begin
        poses <= saturating_add(poses, {31'd0, pose_sent_q});
      end

      if (write_plain && (access_addr == ADDR_REPLACEMENTS)) begin
        replacements <= 32'd0;
      end else begin
        replacements <= saturating_add(replacements, {29'd0, replacement_sum});
      end
    end
  end

  // READ MUX
  logic [31:0] read_value;

  always_comb begin
    case (access_addr)
      ADDR_ID:             read_value = ID_VALUE;
      ADDR_CONTROL:        read_value = {31'd0, control_run};
      ADDR_STATUS:         read_value = {25'd0, pose_pending_q, (|engine_error_q), geometry_error, load_refused, idle, in_frame_q, running_q};
      ADDR_FRAME_WIDTH:    read_value = {22'd0, frame_width};
      ADDR_FRAME_HEIGHT:   read_value = {23'd0, frame_height};
      ADDR_DEPTH_MIN:      read_value = {17'd0, depth_min};
      ADDR_DEPTH_MAX:      read_value = {17'd0, depth_max};
      ADDR_BACKGROUND:     read_value = {16'd0, background};
      ADDR_VOTE_THRESHOLD: read_value = {21'd0, vote_threshold};
      ADDR_CX0:            read_value = {22'd0, cx0};
      ADDR_CY0:            read_value = {23'd0, cy0};
      ADDR_INV_FX0:        read_value = {16'd0, inv_fx0};
      ADDR_INV_FY0:        read_value = {16'd0, inv_fy0};
      ADDR_CX1:            read_value = {22'd0, cx1};
      ADDR_CY1:            read_value = {23'd0, cy1};
      ADDR_INV_FX1:        read_value = {16'd0, inv_fx1};
      ADDR_INV_FY1:        read_value = {16'd0, inv_fy1};
      ADDR_MS_BANDWIDTH:   read_value = {16'd0, ms_bandwidth};
      ADDR_MS_ITERATIONS:  read_value = {28'd0, ms_iterations};
      ADDR_MS_STOP:        read_value = {16'd0, ms_stop};
      ADDR_CYCLES:         read_value = cycles;
      ADDR_PIXELS:         read_value = pixels;
      ADDR_CONFLICTS:      read_value = conflicts;
      ADDR_POSES:          read_value = poses;
      ADDR_REPLACEMENTS:   read_value = replacements;
      ADDR_LOAD_HEADER:    read_value = {13'd0, load_window};
      default:             read_value = 32'd0;
    endcase
  end

  // RESPONSE
  // The word and the error flag have no reset, so a core reset just after
  // the acknowledge cannot change them while the APB side takes them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_done <= 1'b0;
    end else begin
      access_done <= access_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (access_valid) begin
      access_rdata <= access_write ? 32'd0 : read_value;
      access_error <= !listed || load_refused_now;
    end
  end

  // MODEL LOAD
  assign load_write  = load_taken;
  assign load_addr   = access_addr;
  assign load_value  = write_value;
  assign load_header = load_window[15:0];
  assign load_engine = load_window[18:16];

endmodule
