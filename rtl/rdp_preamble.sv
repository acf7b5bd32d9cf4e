module rdp_preamble (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [3:0]  gate_new,
  input  logic [3:0]  gate_last,
  input  logic [3:0]  gate_older,
  input  logic [1:0]  coarse_next,
  input  logic [2:0]  gate_fine,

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
  output logic [3:0]  gate_enable,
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
      gate_enable <= '0;
    end else begin
      window <= window_next;
      window_sample <= window;
      window_older <= |window_sample;
      gate_enable <= enable_phases;
    end
  end

  // no window phase in this and the two cycles before
  assign window_clear = !window_older && (window_sample == 4'd0) && (window == 4'd0);

  // first phase of a burst, found one cycle ahead of the search
  // a burst that starts on phase 3 is searched a cycle later, because its span reaches 7 samples
  // into the next cycle. it keeps the training enable and fine gate position of its own cycle.
  // each select is registered once for each span mux below, to halve the load of each register.
  logic       late_start;
  logic [2:0] start_next;
  logic [3:0] first_next;
  logic [2:0] fine_last_q;
  logic [2:0] fine_next;
  logic [3:0] rise_select_q;
  logic [3:0] fall_select_q;
  logic [2:0] fine_q;
  logic       found_late;
  logic       found_early;

  assign late_start = window_sample[3] && !window_sample[2];
  assign start_next = window[2:0] & ~{window[1:0], window_sample[3]};
  assign first_next[0] = late_start && train_sample;
  assign first_next[1] = start_next[0] && !late_start;
  assign first_next[2] = start_next[1] && !late_start && !start_next[0];
  assign first_next[3] = start_next[2] && !late_start && (start_next[1:0] == 2'b00);
  assign fine_next = late_start ? fine_last_q : gate_fine;

  always_ff @(posedge clk) begin
    fine_last_q <= gate_fine;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rise_select_q <= '0;
      fall_select_q <= '0;
    end else begin
      rise_select_q <= first_next;
      fall_select_q <= first_next;
    end
  end

  always_ff @(posedge clk) begin
    fine_q <= fine_next;
  end

  assign found_late = fall_select_q[0];
  assign found_early = |fall_select_q[3:1];

  // the span holds the two preamble phases and the first burst phase
  // history bit 0 is sample 8 of the cycle before the searched one. the span starts at bit 8j+g,
  // j = 0 for phase 3 of that cycle and j = p+1 for phase p of the searched cycle.
  logic [23:0] filtered_last_q;
  logic [23:0] transition_last_q;
  logic [54:0] filtered_span_history;
  logic [54:0] transition_span_history;
  logic [54:0] rise_history;
  logic [54:0] fall_history;
  logic [30:0] rise_coarse;
  logic [6:0]  span_start;
  logic [30:0] rise;
  logic [28:3] fall;

  always_ff @(posedge clk) begin
    filtered_last_q <= filtered[31:8];
    transition_last_q <= transition[31:8];
  end

  assign filtered_span_history = {filtered[30:0], filtered_last_q};
  assign transition_span_history = {transition[30:0], transition_last_q};
  assign rise_history = transition_span_history & filtered_span_history;
  assign fall_history = transition_span_history & ~filtered_span_history;

  // edges are counted from bit 8j, so the span is bits g to g+23 and a rising edge found at
  // bit i is r = i-g. the rising edges are masked to the span. a falling edge needs no mask,
  // because a match tests falling edges only below a rising edge that lies within the span.
  always_comb begin
    rise_coarse = '0;
    fall = '0;
    for (int j = 0; j < 4; j++) begin
      rise_coarse = rise_coarse | (rise_history[8 * j +: 31] & {31{rise_select_q[j]}});
      fall = fall | (fall_history[8 * j + 3 +: 26] & {26{fall_select_q[j]}});
    end
  end

  for (genvar i = 0; i < 7; i++) begin : g_span_start
    assign span_start[i] = (fine_q <= 3'(i));
  end

  assign rise = rise_coarse & {~span_start, 17'h1ffff, span_start};

  // falling and rising edges after each rising edge, within the span
  // the search ends at bit 23, because a first rising edge beyond it has r of 17 or more and
  // cannot match.
  logic [23:0] shape;

  for (genvar b = 0; b < 24; b++) begin : g_shape
    logic [2:0] fall_near;
    logic [2:0] rise_far;

    for (genvar i = 0; i < 3; i++) begin : g_offset
      assign fall_near[i] = fall[b + 3 + i];
      if (b + 7 + i < 31) begin : g_rise
        assign rise_far[i] = rise[b + 7 + i];
      end else begin : g_rise_outside
        assign rise_far[i] = 1'b0;
      end
    end

    assign shape[b] = (|fall_near) & (|rise_far);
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

  assign detect = found_late || (found_early && train_sample);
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
      pending_index_q <= rise_index - {2'b00, fine_q};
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
