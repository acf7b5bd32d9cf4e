module rdp_top (a, b, c, y, z);
  input [2:0] a;
  input [2:0] b;
  input [2:0] c;
  output y;
  output z;

  AOI333xp33_ASAP7_75t_L u_aoi333 (.A1(a[0]), .A2(a[1]), .A3(a[2]), .B1(b[0]), .B2(b[1]), .B3(b[2]),
    .C1(c[0]), .C2(c[1]), .C3(c[2]), .Y(y));
  AOI211x1_ASAP7_75t_R u_aoi211 (.A1(a[0]), .A2(a[1]), .B(b[0]), .C(c[0]), .Y(z));
endmodule
