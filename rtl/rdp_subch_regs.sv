module rdp_subch_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        request,
  input  logic [11:0] address,
  input  logic        write,
  input  logic [31:0] wdata,
  output logic        answer,
  output logic        answer_error,
  output logic [31:0] answer_rdata,

  output logic        cfg_enable,
  output logic        cfg_track_en,
  output logic        cfg_train_en,
  output logic [1:0]  cfg_kp,
  output logic [1:0]  cfg_ki,
  output logic        cfg_sticky_clear,
  output logic        mem_req,
  output logic        mem_write,
  output logic [10:0] mem_addr,
  output logic [31:0] mem_wdata,
  input  logic        mem_ack,
  input  logic [31:0] mem_rdata,
  input  logic        sts_ready,
  input  logic [9:0]  sts_retrain,
  input  logic [9:0]  sts_preamble_miss,
  input  logic        sts_queue_overflow,

  output logic [2:0]  fsp,
  output logic [4:0]  read_latency,
  input  logic        dropped_read,
  input  logic        bad_cs,
  output logic        init_complete
);

  logic        reset_n;

  logic        ctrl_enable;
  logic        ctrl_track_en;
  logic        ctrl_train_en;
  logic [1:0]  ctrl_kp;
  logic [1:0]  ctrl_ki;
  logic [2:0]  ctrl_fsp;
  logic [4:0]  ctrl_read_latency;
  logic        ctrl_clk;
  logic        quiet;

  logic        dropped_read_sticky;
  logic        bad_cs_sticky;

  logic        rank_store;
  logic        ctrl_select;
  logic        status_select;
  logic        word_invalid;
  logic        latency_invalid;
  logic        request_error;
  logic        request_ok;
  logic        ctrl_load;
  logic        status_clear;
  logic        mem_start;
  logic        mem_clk;
  logic        mem_busy;
  logic [31:0] ctrl_value;
  logic [31:0] status_value;
  logic [31:0] local_rdata;

  // reset input register
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // request decode
  assign rank_store = address[11];
  assign ctrl_select = address == 12'd0;
  assign status_select = address == 12'd1;
  assign word_invalid = address[4] && address[3];
  assign latency_invalid = wdata[20:16] < 5'd8 || wdata[20:16] > 5'd18;

  assign request_error = !sts_ready
                         || (rank_store && word_invalid)
                         || (rank_store && write && ctrl_track_en)
                         || (ctrl_select && write && latency_invalid);
  assign request_ok = request && !request_error;
  assign ctrl_load = request_ok && ctrl_select && write;
  assign status_clear = request_ok && status_select && write;
  assign mem_start = request_ok && rank_store;

  // ctrl
  rdp_clock_gate u_ctrl_gate (
    .clk       (clk),
    .enable    (ctrl_load || !reset_n),
    .scan_en   (scan_en),
    .gated_clk (ctrl_clk)
  );

  always_ff @(posedge ctrl_clk) begin
    if (!reset_n) begin
      ctrl_enable <= 1'b0;
      ctrl_track_en <= 1'b0;
      ctrl_train_en <= 1'b0;
      ctrl_kp <= 2'd1;
      ctrl_ki <= 2'd1;
      ctrl_fsp <= 3'd0;
      ctrl_read_latency <= 5'd8;
    end else begin
      ctrl_enable <= wdata[0];
      ctrl_track_en <= wdata[1];
      ctrl_train_en <= wdata[2];
      ctrl_kp <= wdata[4:3];
      ctrl_ki <= wdata[6:5];
      ctrl_fsp <= wdata[10:8];
      ctrl_read_latency <= wdata[20:16];
    end
  end

  // partition configuration
  // enable and gains change only in a cycle that starts with the partition disabled or neither
  // tracking nor training, because the partition takes them as static. a write that changes them
  // at another time takes effect once tracking and training are off.
  assign quiet = !cfg_enable || (!cfg_track_en && !cfg_train_en);
  assign fsp = ctrl_fsp;
  assign read_latency = ctrl_read_latency;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cfg_track_en <= 1'b0;
      cfg_train_en <= 1'b0;
    end else begin
      cfg_track_en <= ctrl_track_en;
      cfg_train_en <= ctrl_train_en;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cfg_enable <= 1'b0;
      cfg_kp <= 2'd1;
      cfg_ki <= 2'd1;
    end else if (quiet) begin
      cfg_enable <= ctrl_enable;
      cfg_kp <= ctrl_kp;
      cfg_ki <= ctrl_ki;
    end
  end

  // status
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      dropped_read_sticky <= 1'b0;
      bad_cs_sticky <= 1'b0;
      cfg_sticky_clear <= 1'b0;
      init_complete <= 1'b0;
    end else begin
      dropped_read_sticky <= dropped_read || (dropped_read_sticky && !status_clear);
      bad_cs_sticky <= bad_cs || (bad_cs_sticky && !status_clear);
      cfg_sticky_clear <= status_clear;
      init_complete <= sts_ready && cfg_enable;
    end
  end

  // rank-store access
  rdp_clock_gate u_mem_gate (
    .clk       (clk),
    .enable    (mem_start),
    .scan_en   (scan_en),
    .gated_clk (mem_clk)
  );

  always_ff @(posedge mem_clk) begin
    mem_write <= write;
    mem_addr <= address[10:0];
    mem_wdata <= wdata;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      mem_req <= 1'b0;
      mem_busy <= 1'b0;
    end else begin
      mem_req <= mem_start;
      mem_busy <= mem_start || (mem_busy && !mem_ack);
    end
  end

  // answer
  assign ctrl_value = {11'd0, ctrl_read_latency, 5'd0, ctrl_fsp, 1'b0, ctrl_ki, ctrl_kp,
                       ctrl_train_en, ctrl_track_en, ctrl_enable};
  assign status_value = {6'd0, sts_preamble_miss, 2'd0, sts_retrain, bad_cs_sticky,
                         dropped_read_sticky, sts_queue_overflow, sts_ready};

  always_comb begin
    local_rdata = 32'd0;
    if (ctrl_select) begin
      local_rdata = ctrl_value;
    end
    if (status_select) begin
      local_rdata = status_value;
    end
  end

  assign answer = (request && !mem_start) || (mem_busy && mem_ack);
  assign answer_error = !mem_busy && request_error;
  assign answer_rdata = mem_busy ? mem_rdata : local_rdata;

endmodule
