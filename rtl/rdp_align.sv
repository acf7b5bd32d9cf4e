module rdp_align #(
  parameter int ALIGN_WINDOW_UI = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [31:0] sample,
  input  logic [19:0] code_active,
  input  logic        swap,
  input  logic [3:0]  window,
  input  logic [3:0]  valid_next,

  output logic [31:0] data
);

  localparam int WORDS_BACK = (ALIGN_WINDOW_UI + 6) / 8;
  localparam int HISTORY_BITS = 8 * (WORDS_BACK + 1);
  localparam logic [4:0] NEWEST = 5'(8 * WORDS_BACK);

  // codes in use, held from a swap until V-2 cycles after the window opens
  logic swap_q;
  logic held_q;
  logic held;
  logic window_open;

  if (WORDS_BACK > 2) begin : g_open_late
    // the window is closed in the cycle of a swap, so the delayed window never cuts the hold short
    logic window_last_q;

    always_ff @(posedge clk) begin
      window_last_q <= |window;
    end

    assign window_open = window_last_q;
  end else begin : g_open
    assign window_open = |window;
  end

  assign held = (swap_q || held_q) && !window_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      swap_q <= 1'b0;
      held_q <= 1'b0;
    end else begin
      swap_q <= swap;
      held_q <= held;
    end
  end

  // start position of each lane in the history (8V-d)
  logic [19:0] start_next;
  logic [19:0] start_q;

  for (genvar j = 0; j < 4; j++) begin : g_start
    assign start_next[5 * j +: 5] = NEWEST - code_active[5 * j +: 5];
  end

  rdp_gated_register #(.WIDTH(20)) u_start (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (!held),
    .d       (start_next),
    .q       (start_q)
  );

  logic [31:0] masked;

  for (genvar j = 0; j < 4; j++) begin : g_lane
    logic [HISTORY_BITS-1:0] history;
    logic [46:0]             padded;
    logic [4:0]              start;
    logic [14:0]             coarse_q;
    logic [2:0]              fine_q;
    logic [7:0]              aligned_q;

    // the port register is the newest history word
    logic [8*WORDS_BACK-1:0] older_q;

    always_ff @(posedge clk) begin
      older_q <= {sample[8 * j +: 8], older_q[8*WORDS_BACK-1:8]};
    end

    assign history = {sample[8 * j +: 8], older_q};
    assign padded = {{(47 - HISTORY_BITS){1'b0}}, history};
    assign start = start_q[5 * j +: 5];

    // word select, then bit select with the offset carried along
    always_ff @(posedge clk) begin
      coarse_q <= padded[8 * start[4:3] +: 15];
      fine_q <= start[2:0];
    end

    always_ff @(posedge clk) begin
      aligned_q <= coarse_q[{1'b0, fine_q} +: 8];
    end

    for (genvar p = 0; p < 4; p++) begin : g_phase
      assign masked[8 * j + 2 * p +: 2] = aligned_q[2 * p +: 2] & {2{valid_next[p] && rst_n}};
    end
  end

  // phases without valid leave zeros, and so does the first cycle of a reset
  always_ff @(posedge clk) begin
    data <= masked;
  end

endmodule
