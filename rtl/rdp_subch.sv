module rdp_subch #(
  parameter int ALIGN_WINDOW_UI = 16
) (
  input  logic         clk_dfi,
  input  logic         rst_dfi_n,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  input  logic [319:0] ana_dq_sample,
  input  logic [319:0] ana_dqs_sample,
  output logic [279:0] ana_dq_trim,
  output logic [99:0]  ana_dqs_delay,
  output logic [79:0]  ana_gate_code,
  output logic [39:0]  ana_gate_en,

  output logic [319:0] dfi_rddata,
  output logic [3:0]   dfi_rddata_valid,

  input  logic         cmd_rank_valid,
  input  logic [5:0]   cmd_rank,
  input  logic [4:0]   cmd_rank_lead,
  input  logic [3:0]   cmd_gate,

  input  logic         cfg_enable,
  input  logic         cfg_track_en,
  input  logic         cfg_train_en,
  input  logic [1:0]   cfg_kp,
  input  logic [1:0]   cfg_ki,
  input  logic         cfg_sticky_clear,

  input  logic         mem_req,
  input  logic         mem_write,
  input  logic [10:0]  mem_addr,
  input  logic [31:0]  mem_wdata,
  output logic         mem_ack,
  output logic [31:0]  mem_rdata,

  output logic         sts_ready,
  output logic [9:0]   sts_retrain,
  output logic [9:0]   sts_preamble_miss,
  output logic         sts_queue_overflow
);

  localparam int NIBBLES = 10;
  localparam int WORDS_BACK = (ALIGN_WINDOW_UI + 6) / 8;
  localparam int VALID_STAGES = 6 + WORDS_BACK;

  // chains are stitched after placement
  assign scan_out = '0;

  // reset input register
  // the top's reset pipeline counts this register as its last stage, so the partition leaves
  // reset in the same cycle as the top's units.
  logic reset_n;

  always_ff @(posedge clk_dfi) begin
    reset_n <= rst_dfi_n;
  end

  // port registers
  logic [319:0] dq_q;
  logic [319:0] dqs_q;
  logic         cmd_valid_q;
  logic [5:0]   cmd_rank_q;
  logic [4:0]   cmd_lead_q;
  logic [3:0]   cmd_gate_q;
  logic         cfg_enable_q;
  logic         cfg_track_q;
  logic         cfg_train_q;
  logic [1:0]   cfg_kp_q;
  logic [1:0]   cfg_ki_q;
  logic         sticky_clear_q;
  logic         mem_req_q;
  logic         mem_write_q;
  logic [10:0]  mem_addr_q;
  logic [31:0]  mem_wdata_q;

  always_ff @(posedge clk_dfi) begin
    dq_q <= ana_dq_sample;
    dqs_q <= ana_dqs_sample;
    cmd_valid_q <= cmd_rank_valid;
    cmd_rank_q <= cmd_rank;
    cmd_lead_q <= cmd_rank_lead;
    cmd_gate_q <= cmd_gate;
    cfg_enable_q <= cfg_enable;
    cfg_track_q <= cfg_track_en;
    cfg_train_q <= cfg_train_en;
    cfg_kp_q <= cfg_kp;
    cfg_ki_q <= cfg_ki;
    sticky_clear_q <= cfg_sticky_clear;
    mem_req_q <= mem_req;
  end

  // request fields are held for the whole access
  rdp_gated_register #(.WIDTH(44)) u_mem_request (
    .clk     (clk_dfi),
    .scan_en (scan_en),
    .enable  (mem_req),
    .d       ({mem_write, mem_addr, mem_wdata}),
    .q       ({mem_write_q, mem_addr_q, mem_wdata_q})
  );

  // inputs count only while ready, as seen in their own cycle
  logic ready;
  logic ready_q;
  logic accept;
  logic [3:0] gate_new;

  always_ff @(posedge clk_dfi) begin
    if (!reset_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready;
    end
  end

  assign accept = cfg_enable_q && ready_q;
  assign gate_new = cmd_gate_q & {4{accept}};

  // gate history and read valid
  logic [3:0] gate_pipe_q [VALID_STAGES];

  always_ff @(posedge clk_dfi) begin
    if (!reset_n) begin
      for (int i = 0; i < VALID_STAGES; i++) begin
        gate_pipe_q[i] <= '0;
      end
    end else begin
      gate_pipe_q[0] <= gate_new;
      for (int i = 1; i < VALID_STAGES; i++) begin
        gate_pipe_q[i] <= gate_pipe_q[i - 1];
      end
    end
  end

  assign dfi_rddata_valid = gate_pipe_q[VALID_STAGES - 1];

  // rank store
  logic [9:0]   swap;
  logic [59:0]  active_tag;
  logic [199:0] active_align;
  logic [19:0]  coarse_next;
  logic [39:0]  window_next;
  logic [59:0]  loop_tag_next;
  logic [9:0]   loop_write;
  logic [59:0]  loop_tag;
  logic [199:0] loop_align;
  logic [99:0]  loop_delay;
  logic [99:0]  loop_integ;
  logic [199:0] lookup_align;
  logic [99:0]  lookup_delay;
  logic [99:0]  lookup_integ;
  logic [9:0]   train_write;
  logic [59:0]  train_tag;
  logic [59:0]  train_tag_next;
  logic [79:0]  train_gate;
  logic [79:0]  lookup_gate;

  rdp_rank_store u_rank_store (
    .clk            (clk_dfi),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .cmd_valid      (cmd_valid_q && accept),
    .cmd_tag        (cmd_rank_q),
    .cmd_lead       (cmd_lead_q),
    .window_next    (window_next),
    .sticky_clear   (sticky_clear_q),
    .loop_tag_next  (loop_tag_next),
    .loop_write     (loop_write),
    .loop_tag       (loop_tag),
    .loop_align     (loop_align),
    .loop_delay     (loop_delay),
    .loop_integ     (loop_integ),
    .train_write    (train_write),
    .train_tag      (train_tag),
    .train_tag_next (train_tag_next),
    .train_gate     (train_gate),
    .mem_req        (mem_req_q && ready_q),
    .mem_write      (mem_write_q),
    .mem_addr       (mem_addr_q),
    .mem_wdata      (mem_wdata_q),
    .swap           (swap),
    .active_tag     (active_tag),
    .active_trim    (ana_dq_trim),
    .active_align   (active_align),
    .active_delay   (ana_dqs_delay),
    .active_gate    (ana_gate_code),
    .coarse_next    (coarse_next),
    .lookup_align   (lookup_align),
    .lookup_delay   (lookup_delay),
    .lookup_integ   (lookup_integ),
    .lookup_gate    (lookup_gate),
    .mem_ack        (mem_ack),
    .mem_rdata      (mem_rdata),
    .ready          (ready),
    .queue_overflow (sts_queue_overflow)
  );

  assign sts_ready = ready;

  // tag of the sampled cycle
  logic [59:0] tag_sample_q;

  always_ff @(posedge clk_dfi) begin
    tag_sample_q <= active_tag;
  end

  // per-nibble strobe and data paths
  for (genvar k = 0; k < NIBBLES; k++) begin : g_nibble
    logic [31:0] filtered;
    logic [31:0] transition;
    logic [3:0]  window;
    logic [3:0]  window_sample;
    logic        window_clear;
    logic [7:0]  edge_valid;
    logic [15:0] edge_position;

    rdp_preamble u_preamble (
      .clk            (clk_dfi),
      .rst_n          (reset_n),
      .gate_new       (gate_new),
      .gate_last      (gate_pipe_q[0]),
      .gate_older     (gate_pipe_q[1]),
      .coarse_next    (coarse_next[2 * k +: 2]),
      .gate_fine      (ana_gate_code[8 * k + 3 +: 3]),
      .filtered       (filtered),
      .transition     (transition),
      .train_sample   (cfg_train_q && ready_q),
      .tag_sample     (tag_sample_q[6 * k +: 6]),
      .lookup_gate    (lookup_gate[8 * k +: 8]),
      .sticky_clear   (sticky_clear_q),
      .window         (window),
      .window_sample  (window_sample),
      .window_next    (window_next[4 * k +: 4]),
      .window_clear   (window_clear),
      .gate_enable    (ana_gate_en[4 * k +: 4]),
      .train_write    (train_write[k]),
      .train_tag      (train_tag[6 * k +: 6]),
      .train_tag_next (train_tag_next[6 * k +: 6]),
      .train_gate     (train_gate[8 * k +: 8]),
      .preamble_miss  (sts_preamble_miss[k])
    );

    rdp_edge_detect u_edge_detect (
      .clk           (clk_dfi),
      .sample        (dqs_q[32 * k +: 32]),
      .window        (window_sample),
      .filtered      (filtered),
      .transition    (transition),
      .edge_valid    (edge_valid),
      .edge_position (edge_position)
    );

    rdp_phase_loop #(.ALIGN_WINDOW_UI(ALIGN_WINDOW_UI)) u_phase_loop (
      .clk           (clk_dfi),
      .rst_n         (reset_n),
      .edge_valid    (edge_valid),
      .edge_position (edge_position),
      .track_sample  (cfg_track_q && ready_q),
      .tag_sample    (tag_sample_q[6 * k +: 6]),
      .window_clear  (window_clear),
      .cfg_kp        (cfg_kp_q),
      .cfg_ki        (cfg_ki_q),
      .sticky_clear  (sticky_clear_q),
      .lookup_align  (lookup_align[20 * k +: 20]),
      .lookup_delay  (lookup_delay[10 * k +: 10]),
      .lookup_integ  (lookup_integ[10 * k +: 10]),
      .loop_tag_next (loop_tag_next[6 * k +: 6]),
      .loop_write    (loop_write[k]),
      .loop_tag      (loop_tag[6 * k +: 6]),
      .loop_align    (loop_align[20 * k +: 20]),
      .loop_delay    (loop_delay[10 * k +: 10]),
      .loop_integ    (loop_integ[10 * k +: 10]),
      .retrain       (sts_retrain[k])
    );

    rdp_align #(.ALIGN_WINDOW_UI(ALIGN_WINDOW_UI)) u_align (
      .clk         (clk_dfi),
      .rst_n       (reset_n),
      .scan_en     (scan_en),
      .sample      (dq_q[32 * k +: 32]),
      .code_active (active_align[20 * k +: 20]),
      .swap        (swap[k]),
      .window      (window),
      .valid_next  (gate_pipe_q[VALID_STAGES - 2]),
      .data        (dfi_rddata[32 * k +: 32])
    );
  end

endmodule
