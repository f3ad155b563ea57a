// Reset synchronizer that takes both edges of an active-low reset through two plain stages.
module fve_reset_sync (
  input  logic clk,
  input  logic rst_async_n,     // reset pin, asserted at any time
  input  logic test_mode,       // scan modes use the pin directly
  output logic rst_sync_n
);

  logic stage1;
  logic stage2;

  // No asynchronous clear, so every register of the domain enters and
  // leaves reset on the same edge.
  always_ff @(posedge clk) begin
    stage1 <= rst_async_n;
    stage2 <= stage1;
  end

  assign rst_sync_n = test_mode ? rst_async_n : stage2;

endmodule
