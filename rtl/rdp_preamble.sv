module rdp_preamble (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [3:0]  gate_new,
  input  logic [3:0]  gate_last,
  input  logic [3:0]  gate_older,
  input  logic [1:0]  coarse_now,
  input  logic [1:0]  coarse_next,

  input  logic [31:0] filtered,
  input  logic [31:0] transition,
  input  logic        train_sample,
  input  logic [5:0]  tag_sample,
  input  logic [7:0]  lookup_gate,
  input  logic        sticky_clear,

  output logic [3:0]  window,
  output logic [3:0]  window_sample,
  output logic [3:0]  window_next,
  output logic        gate_enable,
  output logic        train_write,
  output logic [5:0]  train_tag,
  output logic [7:0]  train_gate,
  output logic        preamble_miss
);

  // nibble window, one cycle ahead
  logic [7:0] window_history;
  logic [7:0] enable_history;
  logic [3:0] enable_phases;
  logic       window_before;

  assign window_history = {gate_last, gate_older};
  assign enable_history = {gate_new, gate_last};
  assign window_next = window_history[3'd4 - {1'b0, coarse_next} +: 4];
  assign enable_phases = enable_history[3'd4 - {1'b0, coarse_now} +: 4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window <= '0;
      window_sample <= '0;
      window_before <= 1'b0;
      gate_enable <= 1'b0;
    end else begin
      window <= window_next;
      window_sample <= window;
      window_before <= window_sample[3];
      gate_enable <= |enable_phases;
    end
  end

  // first phase of a burst in the sampled cycle
  logic [3:0] start;
  logic       found;
  logic [1:0] first_phase;

  assign start = window_sample & ~{window_sample[2:0], window_before};
  assign found = |start;

  always_comb begin
    first_phase = 2'd0;
    for (int p = 3; p >= 0; p--) begin
      if (start[p]) begin
        first_phase = p[1:0];
      end
    end
  end

  // the span holds the two preamble phases and the first burst phase
  logic [15:0] filtered_last_q;
  logic [15:0] transition_last_q;
  logic [47:0] filtered_span_history;
  logic [47:0] transition_span_history;
  logic [23:0] level;
  logic [23:0] change;

  always_ff @(posedge clk) begin
    filtered_last_q <= filtered[31:16];
    transition_last_q <= transition[31:16];
  end

  assign filtered_span_history = {filtered, filtered_last_q};
  assign transition_span_history = {transition, transition_last_q};
  assign level = filtered_span_history[8 * first_phase +: 24];
  assign change = transition_span_history[8 * first_phase +: 24];

  // first rising edge and the falling and rising edges after it
  logic [23:0] rise;
  logic [23:3] fall;
  logic [23:0] first_rise;
  logic [23:0] shape;
  logic        matched;
  logic [4:0]  rise_index;

  assign rise = change & level;
  assign fall = change[23:3] & ~level[23:3];
  assign first_rise = rise & (~rise + 24'd1);

  // edges past the end of the span do not count
  for (genvar r = 0; r < 24; r++) begin : g_shape
    logic [2:0] fall_near;
    logic [2:0] rise_far;

    for (genvar i = 0; i < 3; i++) begin : g_offset
      if (r + 3 + i < 24) begin : g_fall
        assign fall_near[i] = fall[r + 3 + i];
      end else begin : g_fall_outside
        assign fall_near[i] = 1'b0;
      end
      if (r + 7 + i < 24) begin : g_rise
        assign rise_far[i] = rise[r + 7 + i];
      end else begin : g_rise_outside
        assign rise_far[i] = 1'b0;
      end
    end

    assign shape[r] = (|fall_near) & (|rise_far);
  end

  assign matched = |(first_rise & shape);

  always_comb begin
    rise_index = 5'd0;
    for (int r = 0; r < 24; r++) begin
      if (first_rise[r]) begin
        rise_index = r[4:0];
      end
    end
  end

  // the write waits for the first cycle without window phases
  logic       pending_q;
  logic       pending_match_q;
  logic [4:0] pending_index_q;
  logic       detect;
  logic       window_idle;

  assign detect = train_sample && found;
  assign window_idle = (window == 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_q <= 1'b0;
    end else if (detect) begin
      pending_q <= 1'b1;
    end else if (window_idle) begin
      pending_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (detect) begin
      pending_match_q <= matched;
      pending_index_q <= rise_index;
      train_tag <= tag_sample;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      preamble_miss <= 1'b0;
    end else if (detect && !matched) begin
      preamble_miss <= 1'b1;
    end else if (sticky_clear) begin
      preamble_miss <= 1'b0;
    end
  end

  // one sample of offset is eight gate steps
  logic [4:0] offset;
  logic [9:0] gate_sum;

  assign train_write = pending_q && pending_match_q && window_idle;
  assign offset = pending_index_q - 5'd8;
  assign gate_sum = {2'b00, lookup_gate} + {offset[4], offset[4], offset, 3'b000};

  always_comb begin
    if (gate_sum[9]) begin
      train_gate = 8'd0;
    end else if (gate_sum[8]) begin
      train_gate = 8'd255;
    end else begin
      train_gate = gate_sum[7:0];
    end
  end

endmodule
