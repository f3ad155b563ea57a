// Model-load receiver that fills the lanes' SRAMs and holds the engine configuration.
module fve_load_rx
  import fve_engine_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 port_rst_n,     // the engine's reset pin, for the input register
  input  logic                 scan_en,

  input  logic                 load_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [47:0]          load_data,      // bits 33:32 are reserved
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                 engine_idle,

  // SRAM beats, staged in every lane
  output logic                 sram_valid,
  output logic [1:0]           sram_quarter,
  output logic [31:0]          sram_data,
  output logic [LANES-1:0]     node_write,
  output logic [LANES-1:0]     leaf_write,
  output logic [7:0]           load_address,

  // configuration
  output logic [9:0]           frame_width,
  output logic [15:0]          background,
  output logic [10:0]          vote_threshold,
  output logic [1:0][9:0]      cx,
  output logic [1:0][8:0]      cy,
  output logic [1:0][15:0]     inv_fx,
  output logic [1:0][15:0]     inv_fy,

  output logic                 status_error
);

  localparam logic [1:0] TARGET_NODE   = 2'd0;
  localparam logic [1:0] TARGET_LEAF   = 2'd1;
  localparam logic [1:0] TARGET_CONFIG = 2'd2;

  // INPUT REGISTER
  logic        beat_valid;
  logic [45:0] beat;              // header without its two reserved bits, then data

  fve_gated_register #(
    .WIDTH (46)
  ) u_beat (
    .clk         (clk),
    .enable      (load_valid),
    .test_enable (scan_en),
    .d           ({load_data[47:34], load_data[31:0]}),
    .q           (beat)
  );

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= load_valid;
    end
  end

  // DECODE
  logic [1:0]  target;
  logic [1:0]  lane;
  logic [7:0]  address;
  logic [1:0]  quarter;
  logic [31:0] data;
  logic        accepted;
  logic        lane_present;
  logic        to_sram;

  assign target   = beat[45:44];
  assign lane     = beat[43:42];
  assign address  = beat[41:34];
  assign quarter  = beat[33:32];
  assign data     = beat[31:0];
  assign accepted = beat_valid && engine_idle;
  // A beat for a lane at or above LANES is ignored: it reaches neither the staging register
  // nor the write strobes. Every two-bit lane exists at LANES = 4.
  assign lane_present = 3'(lane) < 3'(LANES);
  assign to_sram  = accepted && lane_present && (target == TARGET_NODE || target == TARGET_LEAF);

  // SRAM BEATS
  // Each lane keeps its own copy of the staging word. A quarter-3 beat lands
  // in it on the same edge that schedules the write, and the SRAM takes the
  // whole word a cycle later.
  fve_gated_register #(
    .WIDTH (34)
  ) u_sram_beat (
    .clk         (clk),
    .enable      (to_sram),
    .test_enable (scan_en),
    .d           ({quarter, data}),
    .q           ({sram_quarter, sram_data})
  );

  always_ff @(posedge clk) begin
    if (to_sram && quarter == 2'd3) begin
      load_address <= address;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_valid   <= 1'b0;
      node_write   <= '0;
      leaf_write   <= '0;
      status_error <= 1'b0;
    end else begin
      sram_valid <= to_sram;
      for (int index = 0; index < LANES; index++) begin
        node_write[index] <= to_sram && quarter == 2'd3 && target == TARGET_NODE && lane == 2'(index);
        leaf_write[index] <= to_sram && quarter == 2'd3 && target == TARGET_LEAF && lane == 2'(index);
      end
      if (beat_valid && !engine_idle) begin
        status_error <= 1'b1;
      end
    end
  end

  // CONFIGURATION REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_width    <= 10'd512;
      background     <= 16'd20000;
      vote_threshold <= 11'd0;
      cx             <= {10'd256, 10'd256};
      cy             <= {9'd212, 9'd212};
      inv_fx         <= {16'd45965, 16'd45965};
      inv_fy         <= {16'd45965, 16'd45965};
    end else if (accepted && target == TARGET_CONFIG) begin
      case (address)
        8'd0:  frame_width    <= data[9:0];
        8'd1:  background     <= data[15:0];
        8'd2:  vote_threshold <= data[10:0];
        8'd4:  cx[0]          <= data[9:0];
        8'd5:  cy[0]          <= data[8:0];
        8'd6:  inv_fx[0]      <= data[15:0];
        8'd7:  inv_fy[0]      <= data[15:0];
        8'd8:  cx[1]          <= data[9:0];
        8'd9:  cy[1]          <= data[8:0];
        8'd10: inv_fx[1]      <= data[15:0];
        8'd11: inv_fy[1]      <= data[15:0];
        default: begin
        end
      endcase
    end
  end

endmodule
