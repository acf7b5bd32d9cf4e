module rdp_cdc_handshake (
  input  logic        clk_apb,
  input  logic        rst_apb_n,
  input  logic        clk_dfi,
  input  logic        rst_dfi_n,
  input  logic        scan_en,

  input  logic        apb_start,
  input  logic [11:0] apb_address,
  input  logic        apb_write,
  input  logic [31:0] apb_wdata,
  output logic        apb_ready,
  output logic        apb_done,
  output logic        apb_error,
  output logic [31:0] apb_rdata,

  input  logic        dfi_ready,
  output logic        dfi_request,
  output logic [11:0] dfi_address,
  output logic        dfi_write,
  output logic [31:0] dfi_wdata,
  input  logic        dfi_answer,
  input  logic        dfi_error,
  input  logic [31:0] dfi_rdata
);

  logic        apb_reset_n;
  logic        request;
  logic        pending;
  logic        acknowledge_apb;
  logic        apb_abort;
  logic        apb_answered;
  logic        payload_clk;

  logic        dfi_reset_n;
  logic        request_dfi;
  logic        draining;
  logic        busy;
  logic        abandoned;
  logic        acknowledge;
  logic        idle;
  logic        accept;
  logic        answer_clk;
  logic        held_error;
  logic [31:0] held_rdata;

  // apb half
  always_ff @(posedge clk_apb) begin
    apb_reset_n <= rst_apb_n;
  end

  rdp_sync u_acknowledge_sync (
    .clk (clk_apb),
    .d   (acknowledge),
    .q   (acknowledge_apb)
  );

  rdp_sync u_ready_sync (
    .clk (clk_apb),
    .d   (dfi_ready),
    .q   (apb_ready)
  );

  // a falling ready means that the dfi domain was reset, which may have lost the access, so the
  // access ends here with an error.
  assign apb_abort = (pending || request) && !apb_ready;
  assign apb_answered = request && acknowledge_apb && apb_ready;
  assign apb_done = apb_abort || apb_answered;
  assign apb_error = apb_abort || held_error;
  assign apb_rdata = held_rdata;

  // a new request waits for the previous acknowledge to fall. an acknowledge raised just as an apb
  // reset withdrew the request has fallen by the end of that reset, because the reset lasts at
  // least 4 apb cycles and the dfi side drops it within a few of its own.
  always_ff @(posedge clk_apb) begin
    if (!apb_reset_n) begin
      request <= 1'b0;
      pending <= 1'b0;
    end else if (apb_done) begin
      request <= 1'b0;
      pending <= 1'b0;
    end else if (apb_start) begin
      request <= ~acknowledge_apb;
      pending <= acknowledge_apb;
    end else if (pending && !acknowledge_apb) begin
      request <= 1'b1;
      pending <= 1'b0;
    end
  end

  // request payload, held while the request is high
  rdp_clock_gate u_payload_gate (
    .clk       (clk_apb),
    .enable    (apb_start),
    .scan_en   (scan_en),
    .gated_clk (payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    dfi_address <= apb_address;
    dfi_write <= apb_write;
    dfi_wdata <= apb_wdata;
  end

  // dfi half
  always_ff @(posedge clk_dfi) begin
    dfi_reset_n <= rst_dfi_n;
  end

  rdp_sync u_request_sync (
    .clk (clk_dfi),
    .d   (request),
    .q   (request_dfi)
  );

  assign idle = !draining && !busy && !acknowledge;
  assign accept = busy && dfi_answer && request_dfi && !abandoned;

  // after a reset of this side a request that is still high belongs to an access from before the
  // reset, so it is left unanswered until it falls. a request that falls while busy was withdrawn
  // by a reset of the apb side, and its answer is dropped.
  always_ff @(posedge clk_dfi) begin
    if (!dfi_reset_n) begin
      draining <= 1'b1;
      busy <= 1'b0;
      abandoned <= 1'b0;
      acknowledge <= 1'b0;
      dfi_request <= 1'b0;
    end else begin
      draining <= draining && request_dfi;
      busy <= (idle && request_dfi) || (busy && !dfi_answer);
      abandoned <= busy && !dfi_answer && (abandoned || !request_dfi);
      acknowledge <= accept || (acknowledge && request_dfi);
      dfi_request <= idle && request_dfi;
    end
  end

  // answer, held while the acknowledge is high
  rdp_clock_gate u_answer_gate (
    .clk       (clk_dfi),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    held_error <= dfi_error;
    held_rdata <= dfi_rdata;
  end

endmodule
