module rdp_preamble (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [3:0]  gate_new,
  input  logic [3:0]  gate_last,
  input  logic [3:0]  gate_older,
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
  output logic        window_clear,
  output logic        gate_enable,
  output logic        train_write,
  output logic [5:0]  train_tag,
  output logic [5:0]  train_tag_next,
  output logic [7:0]  train_gate,
  output logic        preamble_miss
);

  // nibble window, one cycle ahead
  logic [7:0] window_history;
  logic [7:0] enable_history;
  logic [3:0] enable_phases;
  logic       window_older;

  assign window_history = {gate_last, gate_older};
  assign enable_history = {gate_new, gate_last};
  assign window_next = window_history[3'd4 - {1'b0, coarse_next} +: 4];
  assign enable_phases = enable_history[3'd4 - {1'b0, coarse_next} +: 4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window <= '0;
      window_sample <= '0;
      window_older <= 1'b0;
      gate_enable <= 1'b0;
    end else begin
      window <= window_next;
      window_sample <= window;
      window_older <= |window_sample;
      gate_enable <= |enable_phases;
    end
  end

  // no window phase in this and the two cycles before
  assign window_clear = !window_older && (window_sample == 4'd0) && (window == 4'd0);

  // first phase of a burst, found one cycle ahead of the sampled cycle
  // it is registered once for each span mux below, to halve the load of each register.
  logic [3:0] start_next;
  logic [3:0] first_next;
  logic [3:0] rise_select_q;
  logic [3:0] fall_select_q;
  logic       found;

  assign start_next = window & ~{window[2:0], window_sample[3]};
  assign first_next[0] = start_next[0];
  assign first_next[1] = start_next[1] && !start_next[0];
  assign first_next[2] = start_next[2] && (start_next[1:0] == 2'b00);
  assign first_next[3] = start_next[3] && (start_next[2:0] == 3'b000);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rise_select_q <= '0;
      fall_select_q <= '0;
    end else begin
      rise_select_q <= first_next;
      fall_select_q <= first_next;
    end
  end

  assign found = |fall_select_q;

  // the span holds the two preamble phases and the first burst phase
  logic [15:0] filtered_last_q;
  logic [15:0] transition_last_q;
  logic [47:0] filtered_span_history;
  logic [47:0] transition_span_history;
  logic [47:0] rise_history;
  logic [47:0] fall_history;
  logic [23:0] rise;
  logic [23:3] fall;

  always_ff @(posedge clk) begin
    filtered_last_q <= filtered[31:16];
    transition_last_q <= transition[31:16];
  end

  assign filtered_span_history = {filtered, filtered_last_q};
  assign transition_span_history = {transition, transition_last_q};
  assign rise_history = transition_span_history & filtered_span_history;
  assign fall_history = transition_span_history & ~filtered_span_history;

  always_comb begin
    rise = '0;
    fall = '0;
    for (int p = 0; p < 4; p++) begin
      rise = rise | (rise_history[8 * p +: 24] & {24{rise_select_q[p]}});
      fall = fall | (fall_history[8 * p + 3 +: 21] & {21{fall_select_q[p]}});
    end
  end

  // falling and rising edges after each rising edge, within the span
  logic [23:0] shape;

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

  // first rising edge, searched in groups of eight samples
  logic [2:0] group_rise;
  logic [2:0] group_match;
  logic [2:0] group_index [3];
  logic       matched;
  logic [4:0] rise_index;

  for (genvar g = 0; g < 3; g++) begin : g_group
    logic [7:0] rise_group;
    logic [7:0] first_rise;

    assign rise_group = rise[8 * g +: 8];
    assign first_rise = rise_group & (~rise_group + 8'd1);
    assign group_rise[g] = |rise_group;
    assign group_match[g] = |(first_rise & shape[8 * g +: 8]);

    always_comb begin
      group_index[g] = 3'd0;
      for (int i = 0; i < 8; i++) begin
        group_index[g] = group_index[g] | (i[2:0] & {3{first_rise[i]}});
      end
    end
  end

  always_comb begin
    if (group_rise[0]) begin
      matched = group_match[0];
      rise_index = {2'd0, group_index[0]};
    end else if (group_rise[1]) begin
      matched = group_match[1];
      rise_index = {2'd1, group_index[1]};
    end else if (group_rise[2]) begin
      matched = group_match[2];
      rise_index = {2'd2, group_index[2]};
    end else begin
      matched = 1'b0;
      rise_index = 5'd0;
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
    end
  end

  assign train_tag_next = detect ? tag_sample : train_tag;

  always_ff @(posedge clk) begin
    train_tag <= train_tag_next;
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
