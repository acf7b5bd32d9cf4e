module lepus_rdp (
  input  logic          clk_dfi,
  input  logic          clk_apb,
  input  logic          rst_dfi_n,
  input  logic          rst_apb_n,
  input  logic          scan_en,
  input  logic [68:0]   scan_in,
  output logic [68:0]   scan_out,

  input  logic [2559:0] ana_dq_sample,
  input  logic [2559:0] ana_dqs_sample,
  output logic [2239:0] ana_dq_trim,
  output logic [799:0]  ana_dqs_delay,
  output logic [639:0]  ana_gate_code,
  output logic [319:0]  ana_gate_en,

  output logic [2559:0] dfi_rddata,
  output logic [31:0]   dfi_rddata_valid,
  input  logic [31:0]   dfi_rddata_en,
  input  logic [255:0]  dfi_rddata_cs,
  output logic [7:0]    dfi_init_complete,

  input  logic          apb_psel,
  input  logic          apb_penable,
  input  logic          apb_pwrite,
  input  logic [17:0]   apb_paddr,
  input  logic [31:0]   apb_pwdata,
  input  logic [3:0]    apb_pstrb,
  input  logic [2:0]    apb_pprot,
  output logic [31:0]   apb_prdata,
  output logic          apb_pready,
  output logic          apb_pslverr
);

  logic [7:0]       rst_dfi_leaf_n;
  logic             rst_apb_leaf_n;

  logic [7:0]       cmd_rank_valid;
  logic [7:0][5:0]  cmd_rank;
  logic [7:0][4:0]  cmd_rank_lead;
  logic [7:0][3:0]  cmd_gate;
  logic [7:0]       cfg_enable;
  logic [7:0]       cfg_track_en;
  logic [7:0]       cfg_train_en;
  logic [7:0][1:0]  cfg_kp;
  logic [7:0][1:0]  cfg_ki;
  logic [7:0]       cfg_sticky_clear;
  logic [7:0]       mem_req;
  logic [7:0]       mem_write;
  logic [7:0][10:0] mem_addr;
  logic [7:0][31:0] mem_wdata;
  logic [7:0]       mem_ack;
  logic [7:0][31:0] mem_rdata;
  logic [7:0]       sts_ready;
  logic [7:0][9:0]  sts_retrain;
  logic [7:0][9:0]  sts_preamble_miss;
  logic [7:0]       sts_queue_overflow;

  logic [7:0][2:0]  fsp;
  logic [7:0][4:0]  read_latency;
  logic [7:0]       dropped_read;
  logic [7:0]       bad_cs;

  logic [7:0]       subch_start;
  logic [7:0]       subch_ready;
  logic [7:0]       subch_done;
  logic [7:0]       subch_error;
  logic [7:0][31:0] subch_rdata;

  logic [7:0]       request;
  logic [7:0][11:0] request_address;
  logic [7:0]       request_write;
  logic [7:0][31:0] request_wdata;
  logic [7:0]       answer;
  logic [7:0]       answer_error;
  logic [7:0][31:0] answer_rdata;

  // resets
  // the dfi reset reaches every unit through the same number of registers. each unit, the
  // partitions included, adds one more at its own input.
  rdp_reset_sync #(
    .LEAVES (8),
    .GROUPS (2)
  ) u_dfi_reset (
    .clk         (clk_dfi),
    .rst_async_n (rst_dfi_n),
    .rst_leaf_n  (rst_dfi_leaf_n)
  );

  rdp_reset_sync #(
    .LEAVES (1),
    .GROUPS (1)
  ) u_apb_reset (
    .clk         (clk_apb),
    .rst_async_n (rst_apb_n),
    .rst_leaf_n  (rst_apb_leaf_n)
  );

  // apb interface
  rdp_apb_if u_apb_if (
    .clk         (clk_apb),
    .rst_n       (rst_apb_leaf_n),
    .scan_en     (scan_en),
    .apb_psel    (apb_psel),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr[17:2]),
    .apb_pstrb   (apb_pstrb),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .subch_start (subch_start),
    .subch_ready (subch_ready),
    .subch_done  (subch_done),
    .subch_error (subch_error),
    .subch_rdata (subch_rdata)
  );

  // subchannel units
  for (genvar k = 0; k < 8; k++) begin : subch
    rdp_cdc_handshake u_handshake (
      .clk_apb     (clk_apb),
      .rst_apb_n   (rst_apb_leaf_n),
      .clk_dfi     (clk_dfi),
      .rst_dfi_n   (rst_dfi_leaf_n[k]),
      .scan_en     (scan_en),
      .apb_start   (subch_start[k]),
      .apb_address (apb_paddr[13:2]),
      .apb_write   (apb_pwrite),
      .apb_wdata   (apb_pwdata),
      .apb_ready   (subch_ready[k]),
      .apb_done    (subch_done[k]),
      .apb_error   (subch_error[k]),
      .apb_rdata   (subch_rdata[k]),
      .dfi_ready   (sts_ready[k]),
      .dfi_request (request[k]),
      .dfi_address (request_address[k]),
      .dfi_write   (request_write[k]),
      .dfi_wdata   (request_wdata[k]),
      .dfi_answer  (answer[k]),
      .dfi_error   (answer_error[k]),
      .dfi_rdata   (answer_rdata[k])
    );

    rdp_subch_regs u_regs (
      .clk                (clk_dfi),
      .rst_n              (rst_dfi_leaf_n[k]),
      .scan_en            (scan_en),
      .request            (request[k]),
      .address            (request_address[k]),
      .write              (request_write[k]),
      .wdata              (request_wdata[k]),
      .answer             (answer[k]),
      .answer_error       (answer_error[k]),
      .answer_rdata       (answer_rdata[k]),
      .cfg_enable         (cfg_enable[k]),
      .cfg_track_en       (cfg_track_en[k]),
      .cfg_train_en       (cfg_train_en[k]),
      .cfg_kp             (cfg_kp[k]),
      .cfg_ki             (cfg_ki[k]),
      .cfg_sticky_clear   (cfg_sticky_clear[k]),
      .mem_req            (mem_req[k]),
      .mem_write          (mem_write[k]),
      .mem_addr           (mem_addr[k]),
      .mem_wdata          (mem_wdata[k]),
      .mem_ack            (mem_ack[k]),
      .mem_rdata          (mem_rdata[k]),
      .sts_ready          (sts_ready[k]),
      .sts_retrain        (sts_retrain[k]),
      .sts_preamble_miss  (sts_preamble_miss[k]),
      .sts_queue_overflow (sts_queue_overflow[k]),
      .fsp                (fsp[k]),
      .read_latency       (read_latency[k]),
      .dropped_read       (dropped_read[k]),
      .bad_cs             (bad_cs[k]),
      .init_complete      (dfi_init_complete[k])
    );

    rdp_read_decode u_decode (
      .clk            (clk_dfi),
      .rst_n          (rst_dfi_leaf_n[k]),
      .dfi_rddata_en  (dfi_rddata_en[4*k+:4]),
      .dfi_rddata_cs  (dfi_rddata_cs[32*k+:32]),
      .ready          (sts_ready[k]),
      .enable         (cfg_enable[k]),
      .fsp            (fsp[k]),
      .read_latency   (read_latency[k]),
      .cmd_rank_valid (cmd_rank_valid[k]),
      .cmd_rank       (cmd_rank[k]),
      .cmd_rank_lead  (cmd_rank_lead[k]),
      .cmd_gate       (cmd_gate[k]),
      .dropped_read   (dropped_read[k]),
      .bad_cs         (bad_cs[k])
    );
  end

  // partitions
  // their scan chains pass through to chains 0 to 63. the top's own chains are stitched after
  // placement.
  assign scan_out[68:64] = 5'd0;

  rdp_subch u_subch0 (
    .clk_dfi            (clk_dfi),
    .rst_dfi_n          (rst_dfi_leaf_n[0]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[7:0]),
    .scan_out           (scan_out[7:0]),
    .ana_dq_sample      (ana_dq_sample[319:0]),
    .ana_dqs_sample     (ana_dqs_sample[319:0]),
    .ana_dq_trim        (ana_dq_trim[279:0]),
    .ana_dqs_delay      (ana_dqs_delay[99:0]),
    .ana_gate_code      (ana_gate_code[79:0]),
    .ana_gate_en        (ana_gate_en[39:0]),
    .dfi_rddata         (dfi_rddata[319:0]),
    .dfi_rddata_valid   (dfi_rddata_valid[3:0]),
    .cmd_rank_valid     (cmd_rank_valid[0]),
    .cmd_rank           (cmd_rank[0]),
    .cmd_rank_lead      (cmd_rank_lead[0]),
    .cmd_gate           (cmd_gate[0]),
    .cfg_enable         (cfg_enable[0]),
    .cfg_track_en       (cfg_track_en[0]),
    .cfg_train_en       (cfg_train_en[0]),
    .cfg_kp             (cfg_kp[0]),
    .cfg_ki             (cfg_ki[0]),
    .cfg_sticky_clear   (cfg_sticky_clear[0]),
    .mem_req            (mem_req[0]),
    .mem_write          (mem_write[0]),
    .mem_addr           (mem_addr[0]),
    .mem_wdata          (mem_wdata[0]),
    .mem_ack            (mem_ack[0]),
    .mem_rdata          (mem_rdata[0]),
    .sts_ready          (sts_ready[0]),
    .sts_retrain        (sts_retrain[0]),
    .sts_preamble_miss  (sts_preamble_miss[0]),
    .sts_queue_overflow (sts_queue_overflow[0])
  );

  rdp_subch u_subch1 (
    .clk_dfi            (clk_dfi),
    .rst_dfi_n          (rst_dfi_leaf_n[1]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[15:8]),
    .scan_out           (scan_out[15:8]),
    .ana_dq_sample      (ana_dq_sample[639:320]),
    .ana_dqs_sample     (ana_dqs_sample[639:320]),
    .ana_dq_trim        (ana_dq_trim[559:280]),
    .ana_dqs_delay      (ana_dqs_delay[199:100]),
    .ana_gate_code      (ana_gate_code[159:80]),
    .ana_gate_en        (ana_gate_en[79:40]),
    .dfi_rddata         (dfi_rddata[639:320]),
    .dfi_rddata_valid   (dfi_rddata_valid[7:4]),
    .cmd_rank_valid     (cmd_rank_valid[1]),
    .cmd_rank           (cmd_rank[1]),
    .cmd_rank_lead      (cmd_rank_lead[1]),
    .cmd_gate           (cmd_gate[1]),
    .cfg_enable         (cfg_enable[1]),
    .cfg_track_en       (cfg_track_en[1]),
    .cfg_train_en       (cfg_train_en[1]),
    .cfg_kp             (cfg_kp[1]),
    .cfg_ki             (cfg_ki[1]),
    .cfg_sticky_clear   (cfg_sticky_clear[1]),
    .mem_req            (mem_req[1]),
    .mem_write          (mem_write[1]),
    .mem_addr           (mem_addr[1]),
    .mem_wdata          (mem_wdata[1]),
    .mem_ack            (mem_ack[1]),
    .mem_rdata          (mem_rdata[1]),
    .sts_ready          (sts_ready[1]),
    .sts_retrain        (sts_retrain[1]),
    .sts_preamble_miss  (sts_preamble_miss[1]),
    .sts_queue_overflow (sts_queue_overflow[1])
  );

  rdp_subch u_subch2 (
    .clk_dfi            (clk_dfi),
    .rst_dfi_n          (rst_dfi_leaf_n[2]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[23:16]),
    .scan_out           (scan_out[23:16]),
    .ana_dq_sample      (ana_dq_sample[959:640]),
    .ana_dqs_sample     (ana_dqs_sample[959:640]),
    .ana_dq_trim        (ana_dq_trim[839:560]),
    .ana_dqs_delay      (ana_dqs_delay[299:200]),
    .ana_gate_code      (ana_gate_code[239:160]),
    .ana_gate_en        (ana_gate_en[119:80]),
    .dfi_rddata         (dfi_rddata[959:640]),
    .dfi_rddata_valid   (dfi_rddata_valid[11:8]),
    .cmd_rank_valid     (cmd_rank_valid[2]),
    .cmd_rank           (cmd_rank[2]),
    .cmd_rank_lead      (cmd_rank_lead[2]),
    .cmd_gate           (cmd_gate[2]),
    .cfg_enable         (cfg_enable[2]),
    .cfg_track_en       (cfg_track_en[2]),
    .cfg_train_en       (cfg_train_en[2]),
    .cfg_kp             (cfg_kp[2]),
    .cfg_ki             (cfg_ki[2]),
    .cfg_sticky_clear   (cfg_sticky_clear[2]),
    .mem_req            (mem_req[2]),
    .mem_write          (mem_write[2]),
    .mem_addr           (mem_addr[2]),
    .mem_wdata          (mem_wdata[2]),
    .mem_ack            (mem_ack[2]),
    .mem_rdata          (mem_rdata[2]),
    .sts_ready          (sts_ready[2]),
    .sts_retrain        (sts_retrain[2]),
    .sts_preamble_miss  (sts_preamble_miss[2]),
    .sts_queue_overflow (sts_queue_overflow[2])
  );

  rdp_subch u_subch3 (
    .clk_dfi            (clk_dfi),
    .rst_dfi_n          (rst_dfi_leaf_n[3]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[31:24]),
    .scan_out           (scan_out[31:24]),
    .ana_dq_sample      (ana_dq_sample[1279:960]),
    .ana_dqs_sample     (ana_dqs_sample[1279:960]),
    .ana_dq_trim        (ana_dq_trim[1119:840]),
    .ana_dqs_delay      (ana_dqs_delay[399:300]),
    .ana_gate_code      (ana_gate_code[319:240]),
    .ana_gate_en        (ana_gate_en[159:120]),
    .dfi_rddata         (dfi_rddata[1279:960]),
    .dfi_rddata_valid   (dfi_rddata_valid[15:12]),
    .cmd_rank_valid     (cmd_rank_valid[3]),
    .cmd_rank           (cmd_rank[3]),
    .cmd_rank_lead      (cmd_rank_lead[3]),
    .cmd_gate           (cmd_gate[3]),
    .cfg_enable         (cfg_enable[3]),
    .cfg_track_en       (cfg_track_en[3]),
    .cfg_train_en       (cfg_train_en[3]),
    .cfg_kp             (cfg_kp[3]),
    .cfg_ki             (cfg_ki[3]),
    .cfg_sticky_clear   (cfg_sticky_clear[3]),
    .mem_req            (mem_req[3]),
    .mem_write          (mem_write[3]),
    .mem_addr           (mem_addr[3]),
    .mem_wdata          (mem_wdata[3]),
    .mem_ack            (mem_ack[3]),
    .mem_rdata          (mem_rdata[3]),
    .sts_ready          (sts_ready[3]),
    .sts_retrain        (sts_retrain[3]),
    .sts_preamble_miss  (sts_preamble_miss[3]),
    .sts_queue_overflow (sts_queue_overflow[3])
  );

  rdp_subch u_subch4 (
    .clk_dfi            (clk_dfi),
    .rst_dfi_n          (rst_dfi_leaf_n[4]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[39:32]),
    .scan_out           (scan_out[39:32]),
    .ana_dq_sample      (ana_dq_sample[1599:1280]),
    .ana_dqs_sample     (ana_dqs_sample[1599:1280]),
    .ana_dq_trim        (ana_dq_trim[1399:1120]),
    .ana_dqs_delay      (ana_dqs_delay[499:400]),
    .ana_gate_code      (ana_gate_code[399:320]),
    .ana_gate_en        (ana_gate_en[199:160]),
    .dfi_rddata         (dfi_rddata[1599:1280]),
    .dfi_rddata_valid   (dfi_rddata_valid[19:16]),
    .cmd_rank_valid     (cmd_rank_valid[4]),
    .cmd_rank           (cmd_rank[4]),
    .cmd_rank_lead      (cmd_rank_lead[4]),
    .cmd_gate           (cmd_gate[4]),
    .cfg_enable         (cfg_enable[4]),
    .cfg_track_en       (cfg_track_en[4]),
    .cfg_train_en       (cfg_train_en[4]),
    .cfg_kp             (cfg_kp[4]),
    .cfg_ki             (cfg_ki[4]),
    .cfg_sticky_clear   (cfg_sticky_clear[4]),
    .mem_req            (mem_req[4]),
    .mem_write          (mem_write[4]),
    .mem_addr           (mem_addr[4]),
    .mem_wdata          (mem_wdata[4]),
    .mem_ack            (mem_ack[4]),
    .mem_rdata          (mem_rdata[4]),
    .sts_ready          (sts_ready[4]),
    .sts_retrain        (sts_retrain[4]),
    .sts_preamble_miss  (sts_preamble_miss[4]),
    .sts_queue_overflow (sts_queue_overflow[4])
  );

  rdp_subch u_subch5 (
    .clk_dfi            (clk_dfi),
    .rst_dfi_n          (rst_dfi_leaf_n[5]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[47:40]),
    .scan_out           (scan_out[47:40]),
    .ana_dq_sample      (ana_dq_sample[1919:1600]),
    .ana_dqs_sample     (ana_dqs_sample[1919:1600]),
    .ana_dq_trim        (ana_dq_trim[1679:1400]),
    .ana_dqs_delay      (ana_dqs_delay[599:500]),
    .ana_gate_code      (ana_gate_code[479:400]),
    .ana_gate_en        (ana_gate_en[239:200]),
    .dfi_rddata         (dfi_rddata[1919:1600]),
    .dfi_rddata_valid   (dfi_rddata_valid[23:20]),
    .cmd_rank_valid     (cmd_rank_valid[5]),
    .cmd_rank           (cmd_rank[5]),
    .cmd_rank_lead      (cmd_rank_lead[5]),
    .cmd_gate           (cmd_gate[5]),
    .cfg_enable         (cfg_enable[5]),
    .cfg_track_en       (cfg_track_en[5]),
    .cfg_train_en       (cfg_train_en[5]),
    .cfg_kp             (cfg_kp[5]),
    .cfg_ki             (cfg_ki[5]),
    .cfg_sticky_clear   (cfg_sticky_clear[5]),
    .mem_req            (mem_req[5]),
    .mem_write          (mem_write[5]),
    .mem_addr           (mem_addr[5]),
    .mem_wdata          (mem_wdata[5]),
    .mem_ack            (mem_ack[5]),
    .mem_rdata          (mem_rdata[5]),
    .sts_ready          (sts_ready[5]),
    .sts_retrain        (sts_retrain[5]),
    .sts_preamble_miss  (sts_preamble_miss[5]),
    .sts_queue_overflow (sts_queue_overflow[5])
  );

  rdp_subch u_subch6 (
    .clk_dfi            (clk_dfi),
    .rst_dfi_n          (rst_dfi_leaf_n[6]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[55:48]),
    .scan_out           (scan_out[55:48]),
    .ana_dq_sample      (ana_dq_sample[2239:1920]),
    .ana_dqs_sample     (ana_dqs_sample[2239:1920]),
    .ana_dq_trim        (ana_dq_trim[1959:1680]),
    .ana_dqs_delay      (ana_dqs_delay[699:600]),
    .ana_gate_code      (ana_gate_code[559:480]),
    .ana_gate_en        (ana_gate_en[279:240]),
    .dfi_rddata         (dfi_rddata[2239:1920]),
    .dfi_rddata_valid   (dfi_rddata_valid[27:24]),
    .cmd_rank_valid     (cmd_rank_valid[6]),
    .cmd_rank           (cmd_rank[6]),
    .cmd_rank_lead      (cmd_rank_lead[6]),
    .cmd_gate           (cmd_gate[6]),
    .cfg_enable         (cfg_enable[6]),
    .cfg_track_en       (cfg_track_en[6]),
    .cfg_train_en       (cfg_train_en[6]),
    .cfg_kp             (cfg_kp[6]),
    .cfg_ki             (cfg_ki[6]),
    .cfg_sticky_clear   (cfg_sticky_clear[6]),
    .mem_req            (mem_req[6]),
    .mem_write          (mem_write[6]),
    .mem_addr           (mem_addr[6]),
    .mem_wdata          (mem_wdata[6]),
    .mem_ack            (mem_ack[6]),
    .mem_rdata          (mem_rdata[6]),
    .sts_ready          (sts_ready[6]),
    .sts_retrain        (sts_retrain[6]),
    .sts_preamble_miss  (sts_preamble_miss[6]),
    .sts_queue_overflow (sts_queue_overflow[6])
  );

  rdp_subch u_subch7 (
    .clk_dfi            (clk_dfi),
    .rst_dfi_n          (rst_dfi_leaf_n[7]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[63:56]),
    .scan_out           (scan_out[63:56]),
    .ana_dq_sample      (ana_dq_sample[2559:2240]),
    .ana_dqs_sample     (ana_dqs_sample[2559:2240]),
    .ana_dq_trim        (ana_dq_trim[2239:1960]),
    .ana_dqs_delay      (ana_dqs_delay[799:700]),
    .ana_gate_code      (ana_gate_code[639:560]),
    .ana_gate_en        (ana_gate_en[319:280]),
    .dfi_rddata         (dfi_rddata[2559:2240]),
    .dfi_rddata_valid   (dfi_rddata_valid[31:28]),
    .cmd_rank_valid     (cmd_rank_valid[7]),
    .cmd_rank           (cmd_rank[7]),
    .cmd_rank_lead      (cmd_rank_lead[7]),
    .cmd_gate           (cmd_gate[7]),
    .cfg_enable         (cfg_enable[7]),
    .cfg_track_en       (cfg_track_en[7]),
    .cfg_train_en       (cfg_train_en[7]),
    .cfg_kp             (cfg_kp[7]),
    .cfg_ki             (cfg_ki[7]),
    .cfg_sticky_clear   (cfg_sticky_clear[7]),
    .mem_req            (mem_req[7]),
    .mem_write          (mem_write[7]),
    .mem_addr           (mem_addr[7]),
    .mem_wdata          (mem_wdata[7]),
    .mem_ack            (mem_ack[7]),
    .mem_rdata          (mem_rdata[7]),
    .sts_ready          (sts_ready[7]),
    .sts_retrain        (sts_retrain[7]),
    .sts_preamble_miss  (sts_preamble_miss[7]),
    .sts_queue_overflow (sts_queue_overflow[7])
  );

endmodule
