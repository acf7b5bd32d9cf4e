module tiny(clk);
  input clk;
  AND2x2_ASAP7_75t_R _001_ (clk, clk);
endmodule
