module tiny(clk, scan_en, dfi_rddata_cs, data_in, data_out, far_out);
  input clk;
  input scan_en;
  input [0:0] dfi_rddata_cs;
  input [0:0] data_in;
  output [0:0] data_out;
  output [0:0] far_out;
  wire _000_;
  wire _005_;
  wire _006_;
  wire _007_;
  wire _008_;
  wire _009_;
  wire gclk;
  part u_part (
    .clk(clk),
    .\in[0] (data_in[0]),
    .\in[1] (_007_),
    .\out[0] (data_out[0])
  );
  SDFHx1_ASAP7_75t_R \subch[0].u_decode.select_in[0]$_DFF_P_  (
    .CLK(clk),
    .D(dfi_rddata_cs[0]),
    .SE(scan_en),
    .SI(_000_),
    .QN(_005_)
  );
  SDFHx1_ASAP7_75t_R \subch[0].u_handshake.held[0]$_DFF_P_  (
    .CLK(clk),
    .D(_008_),
    .SE(scan_en),
    .SI(_000_),
    .QN(_007_)
  );
  SDFHx1_ASAP7_75t_R \subch[0].u_regs.cfg[0]$_DFF_P_  (
    .CLK(clk),
    .D(_006_),
    .SE(scan_en),
    .SI(_005_),
    .QN(_008_)
  );
  ICGx1_ASAP7_75t_R \subch[0].u_regs.u_gate.u_icg  (
    .CLK(clk),
    .ENA(1'b1),
    .SE(scan_en),
    .GCLK(gclk)
  );
  AND2x2_ASAP7_75t_R _001_ (
    .A(_005_),
    .B(_007_),
    .Y(_000_)
  );
  AND2x2_ASAP7_75t_R _002_ (
    .A(_000_),
    .B(_000_),
    .Y(_009_)
  );
  AND2x2_ASAP7_75t_R _004_ (
    .A(_009_),
    .B(_005_),
    .Y(_006_)
  );
  assign far_out[0] = _000_;
endmodule
