// Testbench wrapper that reports votes in the leaf merge's filter stages at each swap of the vote halves.
module swap_probe;

  fve_top_tb bench ();

  longint cycle = 0;

  always @(posedge bench.clk) begin
    cycle <= cycle + 1;
    if (bench.dut.u_leaf_merge.frame_end_accept) begin
      $display("PROBE swap at clk cycle %0d: lookup %b compare %b decide %b, markers %0d %0d %0d %0d, full %h",
               cycle, bench.dut.u_leaf_merge.port_valid, bench.dut.u_leaf_merge.in_valid,
               bench.dut.u_leaf_merge.check_valid,
               bench.dut.u_leaf_merge.markers[0], bench.dut.u_leaf_merge.markers[1],
               bench.dut.u_leaf_merge.markers[2], bench.dut.u_leaf_merge.markers[3],
               bench.dut.u_leaf_merge.joint_full);
      for (int engine = 0; engine < 4; engine++) begin
        if (bench.dut.u_leaf_merge.in_valid[engine] && !bench.dut.u_leaf_merge.in_data[engine][0]) begin
          $display("PROBE vote of engine %0d in the compare stage at the swap: joint %0d, full flag %b",
                   engine, bench.dut.u_leaf_merge.in_data[engine][4:1], bench.dut.u_leaf_merge.in_full[engine]);
        end
      end
    end
    if (bench.dut.u_leaf_merge.leaf_valid != 4'd0 && $test$plusargs("probe_votes")) begin
      $display("PROBE leaf records %b at clk cycle %0d", bench.dut.u_leaf_merge.leaf_valid, cycle);
    end
  end

endmodule
