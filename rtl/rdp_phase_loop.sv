module rdp_phase_loop #(
  parameter int ALIGN_WINDOW_UI = 16
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [7:0]  edge_valid,
  input  logic [15:0] edge_position,
  input  logic        track_sample,
  input  logic [5:0]  tag_sample,
  input  logic        window_clear,
  input  logic [1:0]  cfg_kp,
  input  logic [1:0]  cfg_ki,
  input  logic        sticky_clear,

  input  logic [19:0] lookup_align,
  input  logic [9:0]  lookup_delay,
  input  logic [9:0]  lookup_integ,

  output logic [5:0]  loop_tag_next,
  output logic        loop_write,
  output logic [5:0]  loop_tag,
  output logic [19:0] loop_align,
  output logic [9:0]  loop_delay,
  output logic [9:0]  loop_integ,
  output logic        retrain
);

  localparam logic [4:0] ALIGN_LAST = 5'(ALIGN_WINDOW_UI - 1);

  // {outside 0..1023, below 256, 512 or more} from bits 11..8 of a code
  function automatic logic [2:0] code_range(input logic [3:0] top);
    return {top[3] || top[2], top[3] || (top[2:0] == 3'b000), !top[3] && (top[2:1] != 2'b00)};
  endfunction

  // qualifiers follow the edge register
  logic       track_edge_q;
  logic [5:0] tag_edge_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      track_edge_q <= 1'b0;
    end else begin
      track_edge_q <= track_sample;
    end
  end

  always_ff @(posedge clk) begin
    tag_edge_q <= tag_sample;
  end

  // phase error, 2q-3 per edge, summed as one carry-save tree
  logic [5:0] term [8];
  logic [5:0] error;
  logic [8:0] error_wide;

  for (genvar u = 0; u < 8; u++) begin : g_term
    assign term[u] = edge_valid[u] ? {{4{~edge_position[2 * u + 1]}}, edge_position[2 * u], 1'b1} : 6'd0;
  end

  assign error = term[0] + term[1] + term[2] + term[3] + term[4] + term[5] + term[6] + term[7];
  assign error_wide = {{3{error[5]}}, error};

  // gains applied ahead of the update stage
  // the proportional term keeps bits 8..2 of e * 2^kp, the rest is below its rounding
  logic       write_q;
  logic [6:0] proportional_q;
  logic [8:0] integral_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q <= 1'b0;
    end else begin
      write_q <= track_edge_q && (|edge_valid);
    end
  end

  always_ff @(posedge clk) begin
    loop_tag <= tag_edge_q;
    proportional_q <= 7'((error_wide << cfg_kp) >> 2);
    integral_q <= error_wide << cfg_ki;
  end

  // the rank store selects the copy for this tag one cycle ahead
  assign loop_tag_next = tag_edge_q;

  // the integral term floor((integrator' + 128) / 256) is -2 to 2, saturated cases included.
  // a code is formed for each value beside the integrator sum, so the sum only selects one.
  // the rounding bit of the proportional term enters as a borrow.
  logic [10:0] integ_sum;
  logic        integ_high;
  logic        integ_low;
  logic [4:0]  term_select;
  logic [11:0] delay_base;
  logic [11:0] code_term [5];
  logic [2:0]  range_term [5];
  logic [11:0] code;
  logic [2:0]  range;

  assign integ_sum = {lookup_integ[9], lookup_integ} + {{2{integral_q[8]}}, integral_q};
  assign integ_high = !integ_sum[10] && integ_sum[9];
  assign integ_low = integ_sum[10] && !integ_sum[9];

  // integral term -2, -1, 0, 1, 2 from bits 10..7 of the sum
  assign term_select[0] = integ_sum[10] && (!integ_sum[9] || (integ_sum[8:7] == 2'b00));
  assign term_select[1] = integ_sum[10] && integ_sum[9] && (integ_sum[8] != integ_sum[7]);
  assign term_select[2] = (integ_sum[10:7] == 4'b0000) || (integ_sum[10:7] == 4'b1111);
  assign term_select[3] = !integ_sum[10] && !integ_sum[9] && (integ_sum[8] != integ_sum[7]);
  assign term_select[4] = !integ_sum[10] && (integ_sum[9] || (integ_sum[8:7] == 2'b11));

  assign delay_base = {2'b00, lookup_delay} - {{6{proportional_q[6]}}, proportional_q[6:1]} - {11'd0, proportional_q[0]};

  for (genvar t = 0; t < 5; t++) begin : g_candidate
    assign code_term[t] = delay_base + 12'(2 - t);
    assign range_term[t] = code_range(code_term[t][11:8]);
  end

  // the range of each candidate is found before the select
  always_comb begin
    code = '0;
    range = '0;
    for (int t = 0; t < 5; t++) begin
      code = code | (code_term[t] & {12{term_select[t]}});
      range = range | (range_term[t] & {3{term_select[t]}});
    end
  end

  always_comb begin
    if (integ_high) begin
      loop_integ = 10'd511;
    end else if (integ_low) begin
      loop_integ = 10'h200;
    end else begin
      loop_integ = integ_sum[9:0];
    end
  end

  // unit-interval wrap
  // a wrap moves every lane by one UI, so it is taken only while no burst is in the alignment
  // stages. a due wrap that is not taken leaves the code saturated for a later update.
  // window_clear covers the three cycles after the sampled one.
  logic       code_upper;
  logic       code_lower;
  logic       code_outside;
  logic [3:0] below_last;
  logic [3:0] above_first;
  logic       step_up;
  logic       step_down;
  logic       wrap_up;
  logic       wrap_down;
  logic       step_refused;
  logic [9:0] code_wrapped_up;
  logic [9:0] code_wrapped_down;

  assign code_upper = range[0];
  assign code_lower = range[1];
  assign code_outside = range[2];

  for (genvar j = 0; j < 4; j++) begin : g_lane
    assign below_last[j] = (lookup_align[5 * j +: 5] < ALIGN_LAST);
    assign above_first[j] = (lookup_align[5 * j +: 5] - 5'd1) <= ALIGN_LAST;
  end

  assign step_up = &below_last;
  assign step_down = &above_first;
  assign wrap_up = window_clear && code_upper && step_up;
  assign wrap_down = window_clear && code_lower && step_down;
  assign step_refused = (code_upper && !step_up) || (code_lower && !step_down);
  assign code_wrapped_up = code[9:0] - 10'd256;
  assign code_wrapped_down = code[9:0] + 10'd256;

  always_comb begin
    loop_align = lookup_align;
    if (wrap_up) begin
      loop_delay = code_wrapped_up;
      for (int j = 0; j < 4; j++) begin
        loop_align[5 * j +: 5] = lookup_align[5 * j +: 5] + 5'd1;
      end
    end else if (wrap_down) begin
      loop_delay = code_wrapped_down;
      for (int j = 0; j < 4; j++) begin
        loop_align[5 * j +: 5] = lookup_align[5 * j +: 5] - 5'd1;
      end
    end else if (code[11]) begin
      loop_delay = 10'd0;
    end else if (code[10]) begin
      loop_delay = 10'd1023;
    end else begin
      loop_delay = code[9:0];
    end
  end

  assign loop_write = write_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retrain <= 1'b0;
    end else if (write_q && (step_refused || (code_outside && !wrap_up && !wrap_down))) begin
      retrain <= 1'b1;
    end else if (sticky_clear) begin
      retrain <= 1'b0;
    end
  end

  // a wrap keeps legal codes legal
  logic codes_legal;
  logic codes_legal_after;

  always_comb begin
    codes_legal = 1'b1;
    codes_legal_after = 1'b1;
    for (int j = 0; j < 4; j++) begin
      codes_legal = codes_legal && (lookup_align[5 * j +: 5] <= ALIGN_LAST);
      codes_legal_after = codes_legal_after && (loop_align[5 * j +: 5] <= ALIGN_LAST);
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && write_q) begin
      align_below_window: assert (!codes_legal || codes_legal_after);
    end
  end

endmodule
