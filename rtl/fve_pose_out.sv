// Pose output: sixteen joint beats a frame, registered at the east pins.
module fve_pose_out (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [3:0]   result_valid,
  input  logic [255:0] result_data,
  output logic [3:0]   result_taken,
  output logic         pose_valid,
  input  logic         pose_ready,
  output logic [63:0]  pose_data,
  output logic         pose_last,
  input  logic         frame_end_valid,
  input  logic         frame_end_flush,
  input  logic         meanshift_busy,
  input  logic         ingest_idle,
  input  logic         merge_idle,
  input  logic         vote_idle,
  output logic         pose_sent_pulse,
  output logic         pose_pending,
  output logic         datapath_idle
);

  // STAGED BEAT
  // Joint j comes from kernel lane j mod 4, which holds its beat until taken.
  // The beat is staged once more so that pose_ready reaches only the pin
  // registers.
  logic [3:0]  next_joint;
  logic [1:0]  lane;
  logic        stage_load;
  logic        staged_valid;
  logic [63:0] staged_data;
  logic        staged_last;
  logic        move;
  logic        taken;
  logic        offered;                    // copy of pose_valid for the logic here

  assign lane       = next_joint[1:0];
  assign stage_load = result_valid[lane] && !staged_valid;
  assign move       = staged_valid && (!offered || pose_ready);
  assign taken      = offered && pose_ready;

  always_comb begin
    result_taken       = 4'd0;
    result_taken[lane] = stage_load;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_joint   <= 4'd0;
      staged_valid <= 1'b0;
    end else begin
      if (stage_load) begin
        next_joint   <= next_joint + 4'd1;
        staged_valid <= 1'b1;
      end else if (move) begin
        staged_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage_load) begin
      staged_data <= result_data[64*lane +: 64];
      staged_last <= next_joint == 4'd15;
    end
  end

  // PIN REGISTERS
  // pose_valid drives only its pin, and offered, which always holds the same
  // value, drives the logic here, so that the port budget is met.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pose_valid      <= 1'b0;
      offered         <= 1'b0;
      pose_data       <= 64'd0;
      pose_last       <= 1'b0;
      pose_sent_pulse <= 1'b0;
    end else begin
      pose_sent_pulse <= taken && pose_last;
      if (move) begin
        pose_valid <= 1'b1;
        offered    <= 1'b1;
        pose_data  <= staged_data;
        pose_last  <= staged_last;
      end else if (taken) begin
        pose_valid <= 1'b0;
        offered    <= 1'b0;
      end
    end
  end

  // STATUS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pose_pending  <= 1'b0;
      datapath_idle <= 1'b0;
    end else begin
      pose_pending  <= (frame_end_valid && !frame_end_flush) || meanshift_busy || staged_valid || offered;
      datapath_idle <= ingest_idle && merge_idle && vote_idle && !meanshift_busy && !staged_valid && !offered;
    end
  end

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

  a_joint_order : assert property (@(posedge clk) disable iff (!checking || rst_n !== 1'b1) stage_load |-> result_data[64*lane +: 4] == next_joint);
  a_offered_copy : assert property (@(posedge clk) disable iff (!checking || rst_n !== 1'b1) offered == pose_valid);

endmodule
