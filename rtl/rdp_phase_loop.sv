module rdp_phase_loop #(
  parameter int ALIGN_WINDOW_UI = 16
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [7:0]  edge_valid,
  input  logic [15:0] edge_position,
  input  logic        track_sample,
  input  logic [5:0]  tag_sample,
  input  logic [1:0]  cfg_kp,
  input  logic [1:0]  cfg_ki,
  input  logic        sticky_clear,

  input  logic [19:0] lookup_align,
  input  logic [9:0]  lookup_delay,
  input  logic [9:0]  lookup_integ,

  output logic        loop_write,
  output logic [5:0]  loop_tag,
  output logic [19:0] loop_align,
  output logic [9:0]  loop_delay,
  output logic [9:0]  loop_integ,
  output logic        retrain
);

  localparam logic [4:0] ALIGN_LAST = 5'(ALIGN_WINDOW_UI - 1);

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

  // phase error, 2q-3 per edge
  logic [3:0] term [8];
  logic [4:0] pair [4];
  logic [5:0] quad [2];
  logic [5:0] error;
  logic [8:0] error_wide;

  for (genvar u = 0; u < 8; u++) begin : g_term
    assign term[u] = edge_valid[u] ? {{2{~edge_position[2 * u + 1]}}, edge_position[2 * u], 1'b1} : 4'd0;
  end

  for (genvar i = 0; i < 4; i++) begin : g_pair
    assign pair[i] = {term[2 * i][3], term[2 * i]} + {term[2 * i + 1][3], term[2 * i + 1]};
  end

  for (genvar i = 0; i < 2; i++) begin : g_quad
    assign quad[i] = {pair[2 * i][4], pair[2 * i]} + {pair[2 * i + 1][4], pair[2 * i + 1]};
  end

  assign error = quad[0] + quad[1];
  assign error_wide = {{3{error[5]}}, error};

  // gains applied ahead of the update stage
  logic       write_q;
  logic [8:0] proportional_q;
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
    proportional_q <= error_wide << cfg_kp;
    integral_q <= error_wide << cfg_ki;
  end

  // the saturated integrator cases are summed beside the plain one to keep the adders apart
  logic [10:0] integ_sum;
  logic        integ_high;
  logic        integ_low;
  logic [11:0] delay_base;
  logic [11:0] code_plain;
  logic [11:0] code_high;
  logic [11:0] code_low;
  logic [11:0] code;

  assign integ_sum = {lookup_integ[9], lookup_integ} + {{2{integral_q[8]}}, integral_q};
  assign integ_high = !integ_sum[10] && integ_sum[9];
  assign integ_low = integ_sum[10] && !integ_sum[9];
  assign delay_base = {2'b00, lookup_delay} - {{3{proportional_q[8]}}, proportional_q};
  assign code_plain = delay_base - {{4{integ_sum[10]}}, integ_sum[10:3]};
  assign code_high = delay_base - 12'd63;
  assign code_low = delay_base + 12'd64;

  always_comb begin
    if (integ_high) begin
      loop_integ = 10'd511;
      code = code_high;
    end else if (integ_low) begin
      loop_integ = 10'h200;
      code = code_low;
    end else begin
      loop_integ = integ_sum[9:0];
      code = code_plain;
    end
  end

  // unit-interval wrap, refused at the window edges
  logic       code_upper;
  logic       code_lower;
  logic [3:0] below_last;
  logic [3:0] above_first;
  logic       wrap_up;
  logic       wrap_down;
  logic [9:0] code_wrapped_up;
  logic [9:0] code_wrapped_down;

  assign code_upper = !code[11] && (code[10:9] != 2'b00);
  assign code_lower = code[11] || (code[10:8] == 3'b000);

  for (genvar j = 0; j < 4; j++) begin : g_lane
    assign below_last[j] = (lookup_align[5 * j +: 5] < ALIGN_LAST);
    assign above_first[j] = (lookup_align[5 * j +: 5] != 5'd0);
  end

  assign wrap_up = code_upper && (&below_last);
  assign wrap_down = code_lower && (&above_first);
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
    end else if (write_q && !wrap_up && !wrap_down && (code_upper || code_lower)) begin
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
