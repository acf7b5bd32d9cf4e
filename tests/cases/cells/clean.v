// two lanes under one top, a macro, and the physical cells the flow inserts
`timescale 1ns/1ps

module rdp_lane (clk, d, q);
  input clk;
  input [1:0] d;
  output q;
  wire n1;
  wire n2;
  wire \lane.sel ;

  DFFHQNx1_ASAP7_75t_R q_reg (.CLK(clk), .D(n2), .QN(q));
  INVx1_ASAP7_75t_SL u_inv (.A(d[0]), .Y(n1));
  NAND2x1_ASAP7_75t_L u_nand (.A(n1), .B(d[1]), .Y(\lane.sel ));
  BUFx2_ASAP7_75t_R u_hold (.A(\lane.sel ), .Y(n2));
  FILLERxp5_ASAP7_75t_R FILLER_0 ();
endmodule

module rdp_top (clk, enable, scan_in, d, q, rdata, ready);
  input clk;
  input enable;
  input scan_in;
  input [3:0] d;
  output [1:0] q;
  output [255:0] rdata;
  output ready;
  wire gclk;
  wire tie_low;
  wire scan_q;
  wire mux_y;

  (* keep *)
  ICGx1_ASAP7_75t_R u_cg (.CLK(clk), .ENA(enable), .SE(tie_low), .GCLK(gclk));
  SDFHx1_ASAP7_75t_R scan_reg (.CLK(gclk), .D(mux_y), .SE(enable), .SI(scan_in), .QN(scan_q));
  AOI22x1_ASAP7_75t_SL u_mux (.A1(d[0]), .A2(enable), .B1(d[1]), .B2(scan_q), .Y(mux_y));
  TIELOx1_ASAP7_75t_R u_tie (.L(tie_low));

  rdp_lane lane_0 (.clk(gclk), .d(d[1:0]), .q(q[0]));
  rdp_lane lane_1 (.clk(gclk), .d(d[3:2]), .q(q[1]));

  fakeram7_64x256 u_store (.clk(clk), .ce_in(enable), .we_in(tie_low), .addr_in({6{tie_low}}),
    .wd_in(256'b0), .w_mask_in(256'b0), .rd_out(rdata));

  /* physical cells */
  TAPCELL_ASAP7_75t_R TAP_0 ();
  DECAPx1_ASAP7_75t_R DECAP_0 ();
  FILLER_ASAP7_75t_SL FILLER_1 (), FILLER_2 ();

  assign ready = enable;
endmodule
