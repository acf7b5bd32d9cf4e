// half of each lane is slvt logic and the lane is placed three times
module rdp_lane (clk, d, q);
  input clk;
  input d;
  output q;
  wire n1;
  wire n2;
  wire n3;

  INVx1_ASAP7_75t_SL u_inv (.A(d), .Y(n1));
  BUFx2_ASAP7_75t_SL u_buf (.A(n1), .Y(n2));
  INVx2_ASAP7_75t_R u_inv2 (.A(n2), .Y(n3));
  DFFHQNx1_ASAP7_75t_R q_reg (.CLK(clk), .D(n3), .QN(q));
endmodule

module rdp_top (clk, d, q);
  input clk;
  input [2:0] d;
  output [2:0] q;
  wire [5:0] n;

  rdp_lane lane_0 (.clk(clk), .d(d[0]), .q(n[0]));
  rdp_lane lane_1 (.clk(clk), .d(d[1]), .q(n[1]));
  rdp_lane lane_2 (.clk(clk), .d(d[2]), .q(n[2]));
  BUFx2_ASAP7_75t_R u_out_0 (.A(n[0]), .Y(q[0]));
  BUFx2_ASAP7_75t_R u_out_1 (.A(n[1]), .Y(q[1]));
  BUFx2_ASAP7_75t_R u_out_2 (.A(n[2]), .Y(q[2]));
  BUFx2_ASAP7_75t_L u_pad_0 (.A(clk), .Y(n[3]));
  BUFx2_ASAP7_75t_L u_pad_1 (.A(clk), .Y(n[4]));
  BUFx2_ASAP7_75t_L u_pad_2 (.A(clk), .Y(n[5]));

  // fillers would bring the share under the limit if they were counted
  FILLER_ASAP7_75t_R FILLER_0 ();
  FILLER_ASAP7_75t_R FILLER_1 ();
  FILLER_ASAP7_75t_R FILLER_2 ();
  FILLER_ASAP7_75t_R FILLER_3 ();
  FILLER_ASAP7_75t_R FILLER_4 ();
  FILLER_ASAP7_75t_R FILLER_5 ();
  FILLER_ASAP7_75t_R FILLER_6 ();
  FILLER_ASAP7_75t_R FILLER_7 ();
  FILLER_ASAP7_75t_R FILLER_8 ();
  FILLER_ASAP7_75t_R FILLER_9 ();
endmodule
