`timescale 1ns/1ps

module fve_top_tb;

  // SIZES AND CODES
  localparam int SCRIPT_SIZE = 16384;
  localparam int BEAT_SIZE = 16384;
  localparam int POSE_SIZE = 2048;
  localparam int RESET_CLK_CYCLES = 32;
  localparam int RESET_PCLK_CYCLES = 4;
  localparam int RESET_SETTLE = 4;           // clk edges before the synchronized reset shows at the ports
  localparam int RESET_SETTLE_TEST = 1;      // the same with test_mode bypassing the synchronizers
  localparam real PCLK_PERIOD_NS = 5.0;
  localparam int ERROR_LIMIT = 10;
  localparam int APB_WAIT_LIMIT = 400;

  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_SETUP = 8'h01;
  localparam logic [7:0] OP_WRITE = 8'h02;
  localparam logic [7:0] OP_READ = 8'h03;
  localparam logic [7:0] OP_POLL = 8'h04;
  localparam logic [7:0] OP_RANGE = 8'h05;
  localparam logic [7:0] OP_FIGURE = 8'h06;
  localparam logic [7:0] OP_WAIT_POSES = 8'h07;
  localparam logic [7:0] OP_SOURCE_WAIT = 8'h08;
  localparam logic [7:0] OP_SOURCE_GO = 8'h09;
  localparam logic [7:0] OP_WAIT_CYCLES = 8'h0A;
  localparam logic [7:0] OP_POSE_READY = 8'h0B;
  localparam logic [7:0] OP_SOURCE_MODE = 8'h0C;
  localparam logic [7:0] OP_POSE_SKIP = 8'h0D;
  localparam logic [7:0] OP_WAIT_BEATS = 8'h0E;
  localparam logic [7:0] OP_RESET = 8'h0F;
  localparam logic [7:0] OP_RESET_SWEEP = 8'h10;
  localparam logic [7:0] OP_MEASURE = 8'h11;
  localparam logic [7:0] OP_THROUGHPUT = 8'h12;
  localparam logic [7:0] OP_STALLS = 8'h13;
  localparam logic [7:0] OP_WAIT_STALL = 8'h14;

  localparam logic [7:0] KIND_BEAT = 8'h00;
  localparam logic [7:0] KIND_HOLD = 8'h01;
  localparam logic [7:0] KIND_OFFER = 8'h02;
  localparam logic [7:0] KIND_END = 8'hFF;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [31:0] ID_VALUE = 32'h46560001;
  localparam logic [31:0] MS_BANDWIDTH_RESET = 32'd100;

  localparam int FIGURE_COUNT = 5;
  string figure_names [FIGURE_COUNT] = '{"replacements", "conflicts", "cycles_per_pixel",
                                         "votes_cycles_per_pixel", "votes_conflicts"};

  // RUN SETTINGS
  real   clk_period_ns = 0.714;
  string test_name = "workload";
  int    seed = 1;
  bit    verbose = 1'b0;

  // DUT PORTS
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        depth_valid = 1'b0;
  logic        depth_ready;
  logic [63:0] depth_data = '0;
  logic        depth_sof = 1'b0;
  logic        depth_eol = 1'b0;
  logic        depth_eof = 1'b0;
  logic        depth_sensor = 1'b0;
  logic        pose_valid;
  logic        pose_ready = 1'b0;
  logic [63:0] pose_data;
  logic        pose_last;
  logic        pclk = 1'b0;
  logic        presetn = 1'b1;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [19:0] scan_out;
  logic        test_mode = 1'b0;

  fve_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .depth_valid  (depth_valid),
    .depth_ready  (depth_ready),
    .depth_data   (depth_data),
    .depth_sof    (depth_sof),
    .depth_eol    (depth_eol),
    .depth_eof    (depth_eof),
    .depth_sensor (depth_sensor),
    .pose_valid   (pose_valid),
    .pose_ready   (pose_ready),
    .pose_data    (pose_data),
    .pose_last    (pose_last),
    .pclk         (pclk),
    .presetn      (presetn),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .scan_en      (1'b0),
    .test_mode    (test_mode),
    .scan_in      (20'd0),
    .scan_out     (scan_out)
  );

  // CASE FILES
  logic [127:0] script [SCRIPT_SIZE];
  logic [79:0]  beats [BEAT_SIZE];
  logic [63:0]  expected_poses [POSE_SIZE];

  // BENCH STATE
  int          errors = 0;
  bit          outputs_checked = 1'b0;
  longint      clk_cycles = 0;
  int          core_reset_cycles = 0;
  int          reset_settle = RESET_SETTLE;
  int          pose_total = 0;
  int          pose_index = 0;
  int          pose_taken = 0;
  int          pose_ready_mode = 0;
  int          pose_ready_run = 0;
  int          pose_ready_limit = -1;
  bit          pose_held = 1'b0;
  logic [63:0] held_pose_data;
  logic        held_pose_last;
  int          beat_index = 0;
  int          source_stalls = 0;
  int          stall_run = 0;               // consecutive cycles the offered beat was refused
  int          source_mode = 0;
  bit          source_held = 1'b0;
  bit          source_go = 1'b0;
  bit          source_skip = 1'b0;
  int          measure_first = -1;
  int          measure_last = -1;
  longint      measure_first_cycle = 0;
  longint      measure_last_cycle = 0;
  logic [31:0] bandwidth_shadow = MS_BANDWIDTH_RESET;
  real         watchdog_ns = 0.0;

  // REPORTING
  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in %s", errors, test_name);
    end
    $finish;
  endtask

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL: %s at %0.1f ns, clk cycle %0d", message, $realtime, clk_cycles);
  endfunction

  always @(errors) begin
    if (errors >= ERROR_LIMIT) begin
      finish_run();
    end
  end

  // CLOCKS
  task automatic start_clocks();
    real clk_phase;
    real pclk_phase;
    clk_phase = $urandom_range(0, 999) * clk_period_ns / 1000.0;
    pclk_phase = $urandom_range(0, 999) * PCLK_PERIOD_NS / 1000.0;
    fork
      begin
        #(clk_phase);
        forever #(clk_period_ns / 2.0) clk = ~clk;
      end
      begin
        #(pclk_phase);
        forever #(PCLK_PERIOD_NS / 2.0) pclk = ~pclk;
      end
    join_none
  endtask

  // RESETS
  task automatic pulse_reset(input int kind, input int extra_cycles);
    real length_ns;
    length_ns = (RESET_CLK_CYCLES + extra_cycles) * clk_period_ns + 0.001;
    if (length_ns < RESET_PCLK_CYCLES * PCLK_PERIOD_NS + 0.001) begin
      length_ns = RESET_PCLK_CYCLES * PCLK_PERIOD_NS + 0.001;
    end
    if (kind[2]) begin
      test_mode = 1'b1;
      reset_settle = RESET_SETTLE_TEST;
    end
    if (kind[0]) begin
      rst_n = 1'b0;
    end
    if (kind[1]) begin
      presetn = 1'b0;
    end
    #(length_ns);
    rst_n = 1'b1;
    presetn = 1'b1;
  endtask

  // The synchronizers fill with ones while test_mode still bypasses them, so
  // that the switch back changes no reset.
  task automatic leave_test_mode();
    repeat (3) @(posedge pclk);
    test_mode = 1'b0;
    reset_settle = RESET_SETTLE;
  endtask

  always @(posedge clk) begin
    clk_cycles <= clk_cycles + 1;
    if (!rst_n) begin
      core_reset_cycles <= core_reset_cycles + 1;
    end else begin
      core_reset_cycles <= 0;
    end
  end

  // DEPTH SOURCE
  function automatic logic [7:0] entry_kind(input int index);
    return beats[index][79:72];
  endfunction

  task automatic present_beat(input int index);
    depth_data <= beats[index][63:0];
    depth_sof <= beats[index][64];
    depth_eol <= beats[index][65];
    depth_eof <= beats[index][66];
    depth_sensor <= beats[index][67];
  endtask

  always @(posedge clk) begin
    logic [7:0] kind;
    bit         taken;
    bit         offering;

    taken = depth_valid && depth_ready && outputs_checked;
    offering = entry_kind(beat_index) == KIND_OFFER;
    if (depth_valid && !depth_ready && !offering && outputs_checked && rst_n) begin
      source_stalls++;
      stall_run++;
    end else begin
      stall_run = 0;
    end
    if (taken) begin
      if (offering) begin
        fail("depth beat taken while classification is stopped");
      end else begin
        if (verbose && (depth_sof || depth_eof)) begin
          $display("depth %s taken at clk cycle %0d", depth_sof ? "sof" : "eof", clk_cycles);
        end
        if (beat_index == measure_first) begin
          measure_first_cycle = clk_cycles;
        end
        if (beat_index == measure_last) begin
          measure_last_cycle = clk_cycles;
        end
        beat_index++;
      end
    end

    if (source_skip && rst_n) begin
      source_skip = 1'b0;
      while (entry_kind(beat_index) == KIND_BEAT) begin
        beat_index++;
      end
      taken = 1'b1;
    end

    kind = entry_kind(beat_index);
    if ((kind == KIND_HOLD || kind == KIND_OFFER) && source_go) begin
      source_go = 1'b0;
      beat_index++;
      kind = entry_kind(beat_index);
    end
    source_held = kind != KIND_BEAT;

    if (kind == KIND_BEAT) begin
      if (!depth_valid || taken || offering) begin
        present_beat(beat_index);
        depth_valid <= source_mode == 0 || $urandom_range(0, 3) != 0;
      end
    end else if (kind == KIND_OFFER) begin
      present_beat(beat_index + 1);
      depth_valid <= 1'b1;
    end else begin
      depth_valid <= 1'b0;
    end
  end

  // POSE SINK AND OUTPUT CHECKS
  always @(posedge clk) begin
    if (outputs_checked) begin
      if ($isunknown(depth_ready) || $isunknown(pose_valid)) begin
        fail("unknown depth_ready or pose_valid");
      end
      if (pose_valid === 1'b1 && $isunknown({pose_data, pose_last})) begin
        fail("unknown pose_data or pose_last with pose_valid");
      end
      if (core_reset_cycles >= reset_settle && (depth_ready !== 1'b0 || pose_valid !== 1'b0)) begin
        fail("depth_ready or pose_valid high during rst_n");
      end
      if (pose_held && rst_n) begin
        if (pose_valid !== 1'b1) begin
          fail("pose_valid fell before the beat was taken");
        end else if (pose_data !== held_pose_data || pose_last !== held_pose_last) begin
          fail("pose beat changed before it was taken");
        end
      end
      if (pose_valid === 1'b1 && pose_ready) begin
        if (pose_index >= pose_total) begin
          fail($sformatf("unexpected pose beat %h", pose_data));
        end else if (pose_data !== expected_poses[pose_index]
                     || pose_last !== (pose_index % 16 == 15)) begin
          fail($sformatf("pose beat %0d is %h last %b, expected %h last %b", pose_index,
                         pose_data, pose_last, expected_poses[pose_index],
                         pose_index % 16 == 15));
        end
        if (verbose && (pose_index % 16 == 0 || pose_last)) begin
          $display("pose beat %0d taken at clk cycle %0d", pose_index, clk_cycles);
        end
        pose_index++;
        pose_taken++;
      end
    end
    pose_held = pose_valid === 1'b1 && !pose_ready && rst_n;
    held_pose_data = pose_data;
    held_pose_last = pose_last;
    pose_ready <= next_pose_ready();
  end

  function automatic bit next_pose_ready();
    if (pose_ready_limit >= 0 && pose_taken >= pose_ready_limit) begin
      return 1'b0;
    end
    case (pose_ready_mode)
      0: return 1'b1;
      1: return $urandom_range(0, 1) == 1;
      2: begin
        if (pose_ready_run > 0) begin
          pose_ready_run--;
          return pose_ready;
        end
        if (pose_ready) begin
          pose_ready_run = $urandom_range(300, 1200);
          return 1'b0;
        end
        pose_ready_run = $urandom_range(1, 4);
        return 1'b1;
      end
      default: return 1'b0;
    endcase
  endfunction

  // APB MASTER
  task automatic apb_transfer(input bit write, input logic [11:0] address,
                              input logic [31:0] wdata, output logic [31:0] rdata,
                              output bit slverr, output bit completed);
    int waits;
    completed = 1'b0;
    slverr = 1'b0;
    rdata = '0;
    @(posedge pclk);
    if (!presetn) begin
      return;
    end
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= wdata;
    @(posedge pclk);
    if (!presetn) begin
      apb_psel <= 1'b0;
      return;
    end
    apb_penable <= 1'b1;
    waits = 0;
    forever begin
      @(posedge pclk);
      if (!presetn) begin
        apb_psel <= 1'b0;
        apb_penable <= 1'b0;
        return;
      end
      if (apb_pready === 1'b1) begin
        if ($isunknown(apb_pslverr)) begin
          fail("unknown apb_pslverr");
        end
        if (!write && apb_pslverr === 1'b0 && $isunknown(apb_prdata)) begin
          fail($sformatf("unknown apb_prdata at %h", address));
        end
        rdata = apb_prdata;
        slverr = apb_pslverr;
        completed = 1'b1;
        apb_psel <= 1'b0;
        apb_penable <= 1'b0;
        return;
      end
      waits++;
      if (waits > APB_WAIT_LIMIT) begin
        fail($sformatf("APB access to %h never completed", address));
        apb_psel <= 1'b0;
        apb_penable <= 1'b0;
        return;
      end
    end
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] wdata,
                           input int expect_error);
    logic [31:0] rdata;
    bit slverr;
    bit completed;
    apb_transfer(1'b1, address, wdata, rdata, slverr, completed);
    if (completed && expect_error < 2 && slverr != expect_error[0]) begin
      fail($sformatf("write %h to %h ended with pslverr %b", wdata, address, slverr));
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] rdata,
                          input bit expect_error);
    bit slverr;
    bit completed;
    apb_transfer(1'b0, address, '0, rdata, slverr, completed);
    if (completed && slverr != expect_error) begin
      fail($sformatf("read of %h ended with pslverr %b", address, slverr));
    end
  endtask

  always @(posedge pclk) begin
    if (outputs_checked && presetn && $isunknown(apb_pready)) begin
      fail("unknown apb_pready");
    end
  end

  // RESET AGAINST AN APB TRANSFER
  longint pclk_edges = 0;
  always @(posedge pclk) begin
    pclk_edges <= pclk_edges + 1;
  end

  task automatic wait_pclk(input int count);
    repeat (count) @(posedge pclk);
  endtask

  task automatic write_length(input logic [11:0] address, output int length);
    logic [31:0] rdata;
    bit slverr;
    bit completed;
    longint start;
    start = pclk_edges;
    apb_transfer(1'b1, address, bandwidth_shadow, rdata, slverr, completed);
    length = int'(pclk_edges - start);
    if (!completed || slverr) begin
      fail("reference write for the reset sweep failed");
    end
  endtask

  task automatic reset_sweep(input int kind, input logic [11:0] address);
    int length;
    write_length(address, length);
    $display("reset sweep kind %0d over a write of %0d pclk cycles", kind, length);
    for (int offset = 0; offset <= length + 1; offset++) begin
      logic [31:0] first_value;
      logic [31:0] second_value;
      logic [31:0] rdata;
      logic [31:0] expected;
      bit first_error;
      bit first_done;
      bit second_error;
      bit second_done;
      bit read_error;
      bit read_done;

      first_value = 32'h1000 + 32'(offset * 16 + kind);
      second_value = 32'h2000 + 32'(offset * 16 + kind);
      wait_pclk($urandom_range(2, 5));
      fork
        apb_transfer(1'b1, address, first_value, rdata, first_error, first_done);
        begin
          @(posedge pclk);
          wait_pclk(offset);
          #($urandom_range(1, 999) * PCLK_PERIOD_NS / 1000.0);
          pulse_reset(kind, 0);
        end
      join

      if (kind == 1 && !first_done) begin
        fail($sformatf("write cut by rst_n at offset %0d never completed", offset));
      end

      // On odd offsets presetn alone is followed by a read, which shows whether the cut
      // write was done once or not at all, and never anything else.
      if (kind == 2 && offset % 2 == 1) begin
        apb_transfer(1'b0, address, '0, rdata, read_error, read_done);
        if (!read_done || read_error) begin
          fail($sformatf("read after presetn at offset %0d was not served", offset));
        end else if (rdata !== first_value && rdata !== bandwidth_shadow) begin
          fail($sformatf("cut write at offset %0d left %h, neither %h nor %h", offset, rdata,
                         first_value, bandwidth_shadow));
        end
      end

      apb_transfer(1'b1, address, second_value, rdata, second_error, second_done);
      if (!second_done) begin
        fail($sformatf("access after reset kind %0d offset %0d was dropped", kind, offset));
      end
      if (kind == 2 && second_error) begin
        fail($sformatf("access after presetn at offset %0d ended with pslverr", offset));
      end

      wait_pclk(6);
      apb_transfer(1'b0, address, '0, rdata, read_error, read_done);
      if (kind[0]) begin
        expected = second_error ? MS_BANDWIDTH_RESET : second_value;
      end else begin
        expected = second_value;
      end
      if (!read_done || read_error) begin
        fail($sformatf("read back after reset kind %0d offset %0d failed", kind, offset));
      end else if (rdata !== expected) begin
        fail($sformatf("reset kind %0d at offset %0d: register reads %h, expected %h (first %b %b, second %b)",
                       kind, offset, rdata, expected, first_done, first_error, second_error));
      end
      bandwidth_shadow = rdata;

      apb_transfer(1'b0, ADDR_ID, '0, rdata, read_error, read_done);
      if (read_error || rdata !== ID_VALUE) begin
        fail($sformatf("ID reads %h after reset kind %0d offset %0d", rdata, kind, offset));
      end
    end
  endtask

  // SCRIPT
  task automatic run_script();
    int pc;
    logic [7:0]  op;
    logic [23:0] arg;
    logic [31:0] address;
    logic [31:0] data;
    logic [31:0] mask;
    logic [31:0] rdata;
    int count;
    real cycles_per_pixel;

    pc = 0;
    forever begin
      op = script[pc][127:120];
      arg = script[pc][119:96];
      address = script[pc][95:64];
      data = script[pc][63:32];
      mask = script[pc][31:0];
      if (verbose) begin
        $display("script %0d op %h at %0.1f ns, clk cycle %0d", pc, op, $realtime, clk_cycles);
      end
      pc++;
      case (op)
        OP_END: begin
          wait_clk_until_poses(int'(data), 30000);
          repeat (500) @(posedge clk);
          if (pose_taken != int'(data) || pose_index != pose_total) begin
            fail($sformatf("%0d pose beats taken, %0d expected", pose_taken, data));
          end
          return;
        end
        OP_SETUP: begin
          pose_total = int'(mask);
          watchdog_ns = real'(data) * 1000.0;
          fork
            begin
              #(watchdog_ns);
              fail("watchdog");
              finish_run();
            end
          join_none
        end
        OP_WRITE: begin
          apb_write(address[11:0], data, int'(arg[1:0]));
          if (address[11:0] == 12'h050 && arg[1:0] == 0) begin
            bandwidth_shadow = data & 32'hFFFF;
          end
        end
        OP_READ: begin
          apb_read(address[11:0], rdata, arg[0]);
          if (!arg[0] && (rdata & mask) !== (data & mask)) begin
            fail($sformatf("register %h reads %h, expected %h under mask %h", address[11:0],
                           rdata, data, mask));
          end
        end
        OP_POLL: begin
          count = 0;
          forever begin
            apb_read(address[11:0], rdata, 1'b0);
            if ((rdata & mask) === (data & mask)) begin
              break;
            end
            count++;
            if (count > (arg == 0 ? 20000 : int'(arg))) begin
              fail($sformatf("register %h stays %h, waiting for %h under mask %h",
                             address[11:0], rdata, data, mask));
              break;
            end
          end
        end
        OP_RANGE, OP_FIGURE: begin
          apb_read(address[11:0], rdata, 1'b0);
          if (op == OP_FIGURE) begin
            $display("FIGURE %s %0d", figure_names[int'(arg) % FIGURE_COUNT], rdata);
          end
          if (rdata < data || rdata > mask) begin
            fail($sformatf("register %h reads %0d, outside %0d to %0d", address[11:0], rdata,
                           data, mask));
          end
        end
        OP_WAIT_POSES: begin
          wait_clk_until_poses(int'(data), mask == 0 ? 400000 : int'(mask));
        end
        OP_SOURCE_WAIT: begin
          count = 0;
          while (!source_held) begin
            @(posedge clk);
            count++;
            if (count > 400000) begin
              fail("depth source never reached its hold");
              break;
            end
          end
        end
        OP_SOURCE_GO: begin
          source_go = 1'b1;
          @(posedge clk);
          @(posedge clk);
        end
        OP_WAIT_CYCLES: begin
          repeat (int'(data)) @(posedge clk);
        end
        OP_POSE_READY: begin
          pose_ready_mode = int'(data);
          pose_ready_run = 0;
          pose_ready_limit = mask == 0 ? -1 : int'(mask);
        end
        OP_SOURCE_MODE: begin
          source_mode = int'(data);
        end
        OP_POSE_SKIP: begin
          pose_index += int'(data);
        end
        OP_WAIT_BEATS: begin
          count = 0;
          while (beat_index < int'(data)) begin
            @(posedge clk);
            count++;
            if (count > 400000) begin
              fail($sformatf("source at entry %0d, waiting for %0d", beat_index, data));
              break;
            end
          end
        end
        OP_RESET: begin
          pulse_reset(int'(arg[2:0]), int'(data));
          if (arg[2]) begin
            leave_test_mode();
          end
          if (arg[4]) begin
            source_skip = 1'b1;
          end
          if (arg[0]) begin
            bandwidth_shadow = MS_BANDWIDTH_RESET;
          end
          repeat (4) @(posedge clk);
        end
        OP_RESET_SWEEP: begin
          reset_sweep(int'(arg[1:0]), address[11:0]);
        end
        OP_MEASURE: begin
          measure_first = int'(data);
          measure_last = int'(mask);
        end
        OP_THROUGHPUT: begin
          if (beat_index <= measure_last || measure_last <= measure_first) begin
            fail("throughput window was never passed");
          end else begin
            cycles_per_pixel = real'(measure_last_cycle - measure_first_cycle)
                               / (4.0 * real'(measure_last - measure_first));
            $display("FIGURE %s %0.3f", figure_names[int'(arg) % FIGURE_COUNT], cycles_per_pixel);
            if (data != 0 && cycles_per_pixel * 1000.0 > real'(data)) begin
              fail($sformatf("%0.3f cycles a pixel, above the limit of %0.3f",
                             cycles_per_pixel, real'(data) / 1000.0));
            end
          end
        end
        OP_WAIT_STALL: begin
          count = 0;
          while (stall_run < int'(data)) begin
            @(posedge clk);
            count++;
            if (count > int'(mask)) begin
              fail($sformatf("depth_ready never held a beat back for %0d cycles", data));
              break;
            end
          end
        end
        OP_STALLS: begin
          $display("depth source stalled %0d cycles", source_stalls);
          if (source_stalls < int'(data)) begin
            fail($sformatf("depth_ready held the source for %0d cycles, expected at least %0d",
                           source_stalls, data));
          end
        end
        default: begin
          fail($sformatf("unknown script operation %h at entry %0d", op, pc - 1));
          return;
        end
      endcase
    end
  endtask

  task automatic wait_clk_until_poses(input int target, input int limit);
    int count;
    count = 0;
    while (pose_taken < target) begin
      @(posedge clk);
      count++;
      if (count > limit) begin
        fail($sformatf("%0d pose beats taken, waiting for %0d", pose_taken, target));
        return;
      end
    end
  endtask

  // MAIN
  initial begin
    string prefix;
    if ($value$plusargs("period_ns=%f", clk_period_ns)) begin
      $display("clk period %0.3f ns", clk_period_ns);
    end
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    void'($urandom(seed));

    for (int index = 0; index < SCRIPT_SIZE; index++) begin
      script[index] = '0;
    end
    for (int index = 0; index < BEAT_SIZE; index++) begin
      beats[index] = {KIND_END, 72'd0};
    end
    prefix = {"tests/cases/top/", test_name};
    $readmemh({prefix, ".script.hex"}, script);
    $readmemh({prefix, ".beats.hex"}, beats);
    $readmemh({prefix, ".poses.hex"}, expected_poses);
    if (script[0][127:120] != OP_SETUP) begin
      fail($sformatf("no case files for test %s", test_name));
      finish_run();
    end

    // Start from whatever state the registers power up in, then reset both domains together.
    start_clocks();
    #($urandom_range(10000, 40000) / 1000.0);
    pulse_reset(3, $urandom_range(0, 8));
    repeat (8) @(posedge clk);
    outputs_checked = 1'b1;

    run_script();
    finish_run();
  end

endmodule
