module rdp_top (clk, enable, d, q);
  input clk;
  input enable;
  input d;
  output q;
  wire n1;
  wire n2;

  DHLx1_ASAP7_75t_SL u_latch (.CLK(enable), .D(d), .Q(n1));
  INVx1_ASAP7_75t_R u_inv (.A(n1), .Y(n2));
  DFFHQNx1_ASAP7_75t_SL q_reg (.CLK(clk), .D(n2), .QN(q));
endmodule
