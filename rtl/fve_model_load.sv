// Model-load beats to the engines, one for each taken load.
module fve_model_load (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        load_write,
  input  logic [9:0]  load_addr,
  input  logic [31:0] load_value,
  input  logic [15:0] load_header,
  input  logic [2:0]  load_engine,
  output logic [3:0]  load_valid,
  output logic [47:0] load_data
);

  localparam logic [9:0] ADDR_FRAME_WIDTH    = 10'h004;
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
  localparam logic [9:0] ADDR_LOAD_DATA      = 10'h021;

  localparam logic [1:0] TARGET_CONFIG = 2'd2;

  // Configuration index of each engine configuration register
  logic       is_config;
  logic [7:0] config_index;

  always_comb begin
    is_config    = 1'b1;
    config_index = 8'd0;
    case (load_addr)
      ADDR_FRAME_WIDTH:    config_index = 8'd0;
      ADDR_BACKGROUND:     config_index = 8'd1;
      ADDR_VOTE_THRESHOLD: config_index = 8'd2;
      ADDR_CX0:            config_index = 8'd4;
      ADDR_CY0:            config_index = 8'd5;
      ADDR_INV_FX0:        config_index = 8'd6;
      ADDR_INV_FY0:        config_index = 8'd7;
      ADDR_CX1:            config_index = 8'd8;
      ADDR_CY1:            config_index = 8'd9;
      ADDR_INV_FX1:        config_index = 8'd10;
      ADDR_INV_FY1:        config_index = 8'd11;
      default:             is_config = 1'b0;
    endcase
  end

  // Engine select: 0 to 3 one engine, 4 to 7 all four
  logic       is_data;
  logic [3:0] data_engines;

  assign is_data = load_addr == ADDR_LOAD_DATA;

  always_comb begin
    if (load_engine[2]) begin
      data_engines = 4'b1111;
    end else begin
      data_engines = 4'b0001 << load_engine[1:0];
    end
  end

  // BEAT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_valid <= 4'd0;
      load_data  <= 48'd0;
    end else if (load_write && is_data) begin
      load_valid <= data_engines;
      load_data  <= {load_header, load_value};
    end else if (load_write && is_config) begin
      load_valid <= 4'b1111;
      load_data  <= {TARGET_CONFIG, 2'd0, config_index, 2'd0, 2'd0, load_value};
    end else begin
      load_valid <= 4'd0;
    end
  end

endmodule
