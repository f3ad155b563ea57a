// An H-tree whose engine3 tap lags behind a delay chain, and a top flop clocked after a long one.
module fve_engine (clk, d, q);
  input clk;
  input d;
  output q;
  wire leaf;
  BUFx4_ASAP7_75t_R clkbuf_0 (.A(clk), .Y(leaf));
  DFFHQNx1_ASAP7_75t_R state (.CLK(leaf), .D(d), .QN(q));
endmodule

module fve_top (clk, d, q);
  input clk;
  input [5:0] d;
  output [5:0] q;
  wire trunk, root, west, east, spine_junction, spine, late0, late1, late2, late3;
  wire engine0, engine1, engine2, engine3, slow0, slow1, slow2, slow3, slow4, slow5, slow6, slow7, slow8;
  wire slow9, slow10, slow11, slow12, slow13, slow14, slow15, slow16, slow17, slow18, slow19;

  BUFx16f_ASAP7_75t_L htree_trunk_0 (.A(clk), .Y(trunk));
  BUFx16f_ASAP7_75t_L htree_root (.A(trunk), .Y(root));
  BUFx16f_ASAP7_75t_L htree_west_junction (.A(root), .Y(west));
  BUFx16f_ASAP7_75t_L htree_east_junction (.A(root), .Y(east));
  BUFx16f_ASAP7_75t_L htree_spine_junction (.A(root), .Y(spine_junction));
  BUFx12f_ASAP7_75t_L htree_tap_engine0 (.A(west), .Y(engine0));
  BUFx12f_ASAP7_75t_L htree_tap_engine2 (.A(west), .Y(engine2));
  BUFx12f_ASAP7_75t_L htree_tap_engine1 (.A(east), .Y(engine1));
  HB4xp67_ASAP7_75t_R late_0 (.A(east), .Y(late0));
  HB4xp67_ASAP7_75t_R late_1 (.A(late0), .Y(late1));
  HB4xp67_ASAP7_75t_R late_2 (.A(late1), .Y(late2));
  HB4xp67_ASAP7_75t_R late_3 (.A(late2), .Y(late3));
  BUFx12f_ASAP7_75t_L htree_tap_engine3 (.A(late3), .Y(engine3));
  BUFx12f_ASAP7_75t_L htree_tap_spine (.A(spine_junction), .Y(spine));

  fve_engine u_engine0 (.clk(engine0), .d(d[0]), .q(q[0]));
  fve_engine u_engine1 (.clk(engine1), .d(d[1]), .q(q[1]));
  fve_engine u_engine2 (.clk(engine2), .d(d[2]), .q(q[2]));
  fve_engine u_engine3 (.clk(engine3), .d(d[3]), .q(q[3]));

  DFFHQNx1_ASAP7_75t_R on_time (.CLK(spine), .D(d[4]), .QN(q[4]));
  HB4xp67_ASAP7_75t_R slow_0 (.A(spine), .Y(slow0));
  HB4xp67_ASAP7_75t_R slow_1 (.A(slow0), .Y(slow1));
  HB4xp67_ASAP7_75t_R slow_2 (.A(slow1), .Y(slow2));
  HB4xp67_ASAP7_75t_R slow_3 (.A(slow2), .Y(slow3));
  HB4xp67_ASAP7_75t_R slow_4 (.A(slow3), .Y(slow4));
  HB4xp67_ASAP7_75t_R slow_5 (.A(slow4), .Y(slow5));
  HB4xp67_ASAP7_75t_R slow_6 (.A(slow5), .Y(slow6));
  HB4xp67_ASAP7_75t_R slow_7 (.A(slow6), .Y(slow7));
  HB4xp67_ASAP7_75t_R slow_8 (.A(slow7), .Y(slow8));
  HB4xp67_ASAP7_75t_R slow_9 (.A(slow8), .Y(slow9));
  HB4xp67_ASAP7_75t_R slow_10 (.A(slow9), .Y(slow10));
  HB4xp67_ASAP7_75t_R slow_11 (.A(slow10), .Y(slow11));
  HB4xp67_ASAP7_75t_R slow_12 (.A(slow11), .Y(slow12));
  HB4xp67_ASAP7_75t_R slow_13 (.A(slow12), .Y(slow13));
  HB4xp67_ASAP7_75t_R slow_14 (.A(slow13), .Y(slow14));
  HB4xp67_ASAP7_75t_R slow_15 (.A(slow14), .Y(slow15));
  HB4xp67_ASAP7_75t_R slow_16 (.A(slow15), .Y(slow16));
  HB4xp67_ASAP7_75t_R slow_17 (.A(slow16), .Y(slow17));
  HB4xp67_ASAP7_75t_R slow_18 (.A(slow17), .Y(slow18));
  HB4xp67_ASAP7_75t_R slow_19 (.A(slow18), .Y(slow19));
  DFFHQNx1_ASAP7_75t_R late (.CLK(slow19), .D(d[5]), .QN(q[5]));
endmodule
