// APB3 slave that carries every access to the core register file over a four-phase handshake.
module fve_apb (
  input  logic        pclk,
  input  logic        apb_rst_n,          // synchronized presetn
  input  logic        apb_psel,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        apb_penable,        // not needed, the state tells the phases apart
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        apb_pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] apb_paddr,          // byte address, bits 1:0 not decoded
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        clk,
  input  logic        core_rst_n,         // synchronized rst_n
  output logic        access_valid,
  output logic        access_write,
  output logic [9:0]  access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata,
  input  logic        access_error
);

  typedef enum logic [1:0] {
    APB_IDLE,
    APB_REQUEST,
    APB_RESPOND
  } apb_state_t;

  typedef enum logic [1:0] {
    CORE_WAIT_LOW,
    CORE_IDLE,
    CORE_BUSY
  } core_state_t;

  apb_state_t  apb_state;
  core_state_t core_state;

  logic        request;                   // pclk side, held until the acknowledge is seen
  logic        acknowledge;               // clk side, held until the request is seen low
  logic        ack_seen;
  logic        core_up;
  logic        request_seen;

  logic        hold_write;
  logic [9:0]  hold_addr;
  logic [31:0] hold_wdata;

  logic        start;
  logic        answer;
  logic        core_lost;

  // PCLK SIDE

  // Reset to 1, so that after the APB side's own reset no request is raised
  // until the core's real acknowledge has come through low. Both synchronizers
  // leave reset together, so core_up is real by then too.
  fve_sync #(
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk      (pclk),
    .rst_n    (apb_rst_n),
    .async_in (acknowledge),
    .sync_out (ack_seen)
  );

  fve_sync #(
    .RESET_VALUE (1'b0)
  ) u_core_up_sync (
    .clk      (pclk),
    .rst_n    (apb_rst_n),
    .async_in (core_rst_n),
    .sync_out (core_up)
  );

  // A transfer is taken on psel alone, without waiting for penable, so one
  // that reached its access phase during the APB side's reset is still served.
  assign start     = (apb_state == APB_IDLE) && apb_psel && !ack_seen;
  assign answer    = (apb_state == APB_REQUEST) && ack_seen;
  assign core_lost = (apb_state == APB_REQUEST) && !ack_seen && !core_up;

  always_ff @(posedge pclk) begin
    if (!apb_rst_n) begin
      apb_state   <= APB_IDLE;
      request     <= 1'b0;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= 32'd0;
    end else begin
      case (apb_state)
        APB_IDLE: begin
          if (start && core_up) begin
            request   <= 1'b1;
            apb_state <= APB_REQUEST;
          end else if (start) begin
            apb_pready  <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_prdata  <= 32'd0;
            apb_state   <= APB_RESPOND;
          end
        end
        APB_REQUEST: begin
          if (answer) begin
            request     <= 1'b0;
            apb_pready  <= 1'b1;
            apb_pslverr <= access_error;
            apb_prdata  <= access_rdata;
            apb_state   <= APB_RESPOND;
          end else if (core_lost) begin
            request     <= 1'b0;
            apb_pready  <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_prdata  <= 32'd0;
            apb_state   <= APB_RESPOND;
          end
        end
        default: begin
          apb_pready  <= 1'b0;
          apb_pslverr <= 1'b0;
          apb_state   <= APB_IDLE;
        end
      endcase
    end
  end

  // Held access, loaded while no request is out
  always_ff @(posedge pclk) begin
    if (apb_state == APB_IDLE) begin
      hold_write <= apb_pwrite;
      hold_addr  <= apb_paddr[11:2];
      hold_wdata <= apb_pwdata;
    end
  end

  // CLK SIDE

  // Reset to 1, so that after the core's reset no request is taken until the
  // request has been seen low. A request held across that reset is never served.
  fve_sync #(
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .async_in (request),
    .sync_out (request_seen)
  );

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      core_state   <= CORE_WAIT_LOW;
      acknowledge  <= 1'b0;
      access_valid <= 1'b0;
    end else begin
      access_valid <= 1'b0;
      case (core_state)
        CORE_WAIT_LOW: begin
          if (!request_seen) begin
            acknowledge <= 1'b0;
            core_state  <= CORE_IDLE;
          end
        end
        CORE_IDLE: begin
          if (request_seen) begin
            access_valid <= 1'b1;
            core_state   <= CORE_BUSY;
          end
        end
        default: begin
          if (access_done) begin
            acknowledge <= 1'b1;
            core_state  <= CORE_WAIT_LOW;
          end
        end
      endcase
    end
  end

  // Held fields taken once the request is seen
  always_ff @(posedge clk) begin
    if ((core_state == CORE_IDLE) && request_seen) begin
      access_write <= hold_write;
      access_addr  <= hold_addr;
      access_wdata <= hold_wdata;
    end
  end

endmodule
