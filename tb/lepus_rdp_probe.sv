module lepus_rdp_probe;

  initial lepus_rdp_tb.probe_bound = 1;

  always @* begin
    lepus_rdp_tb.probe_ready = lepus_rdp_tb.dut.sts_ready;
    lepus_rdp_tb.probe_request = lepus_rdp_tb.dut.request;
  end

endmodule

bind lepus_rdp_tb lepus_rdp_probe probe ();
