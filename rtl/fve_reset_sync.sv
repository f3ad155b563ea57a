// Reset synchronizer that takes both edges of an active-low reset through two plain stages.
module fve_reset_sync (
  input  logic clk,
  input  logic rst_async_n,     // reset pin, asserted at any time
  input  logic test_mode,       // scan modes use the pin directly
  output logic rst_sync_n
);

  logic stage1;
  logic stage2;
  logic test_mode_n;

  // No asynchronous clear, so every register of the domain enters and
  // leaves reset on the same edge.
  always_ff @(posedge clk) begin
    stage1 <= rst_async_n;
    stage2 <= stage1;
  end

  // The test bypass is built from kit cells, so that synthesis keeps its two
  // terms apart: rst_sync_n = (test_mode and rst_async_n) or (not test_mode
  // and stage2). Left to synthesis, the select became a gate with the extra
  // term (rst_async_n and stage2), through which the pin reached the domain's
  // registers with test_mode at 0.
  INVx1_ASAP7_75t_R u_test_mode_inv (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (test_mode),
    .A2 (rst_async_n),
    .B1 (test_mode_n),
    .B2 (stage2),
    .Y  (rst_sync_n)
  );

endmodule
