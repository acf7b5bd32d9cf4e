module rdp_apb_if (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             apb_psel,
  input  logic             apb_pwrite,
  input  logic [17:2]      apb_paddr,
  input  logic [3:0]       apb_pstrb,
  output logic [31:0]      apb_prdata,
  output logic             apb_pready,
  output logic             apb_pslverr,

  output logic [7:0]       subch_start,
  input  logic [7:0]       subch_ready,
  input  logic [7:0]       subch_done,
  input  logic [7:0]       subch_error,
  input  logic [7:0][31:0] subch_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h5244_5031;

  logic        reset_n;
  logic        waiting;
  logic        transfer_start;
  logic [3:0]  target;
  logic [11:0] offset;
  logic        target_local;
  logic [7:0]  target_subch;
  logic        strobe_invalid;
  logic        forward;
  logic        immediate;
  logic        immediate_error;
  logic        done;
  logic        done_error;
  logic [31:0] done_rdata;
  logic [31:0] local_rdata;
  logic        complete;
  logic        rdata_clk;

  // reset input register
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // address decode
  // a transfer is decoded in its setup phase, or in its first access cycle if a reset still held
  // this block during the setup phase, so penable is not needed.
  assign transfer_start = apb_psel && !waiting && !apb_pready;
  assign target = apb_paddr[17:14];
  assign offset = apb_paddr[13:2];
  assign target_local = target == 4'd0;
  assign strobe_invalid = apb_pwrite && apb_pstrb != 4'hf;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      target_subch[k] = target == 4'(k + 1);
    end
  end

  assign forward = transfer_start && !strobe_invalid && (target_subch & subch_ready) != 8'd0;
  assign subch_start = {8{forward}} & target_subch;
  assign immediate = transfer_start && !forward;
  assign immediate_error = strobe_invalid || !target_local;

  // interface registers
  always_comb begin
    local_rdata = 32'd0;
    if (offset == 12'd0) begin
      local_rdata = ID_VALUE;
    end
    if (offset == 12'd1) begin
      local_rdata = {24'd0, subch_ready};
    end
  end

  // subchannel answer
  assign done = subch_done != 8'd0;
  assign done_error = (subch_done & subch_error) != 8'd0;

  always_comb begin
    done_rdata = 32'd0;
    for (int k = 0; k < 8; k++) begin
      done_rdata |= {32{subch_done[k]}} & subch_rdata[k];
    end
  end

  // transfer end
  assign complete = immediate || (waiting && done);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      waiting <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      waiting <= forward || (waiting && !done);
      apb_pready <= complete;
      apb_pslverr <= (immediate && immediate_error) || (waiting && done_error);
    end
  end

  rdp_clock_gate u_rdata_gate (
    .clk       (clk),
    .enable    (complete),
    .scan_en   (scan_en),
    .gated_clk (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    apb_prdata <= waiting ? done_rdata : local_rdata;
  end

endmodule
