module rdp_edge_detect (
  input  logic        clk,
  input  logic [31:0] sample,
  input  logic [3:0]  window,
  output logic [31:0] filtered,
  output logic [31:0] transition,
  output logic [7:0]  edge_valid,
  output logic [15:0] edge_position
);

  logic last_q;

  always_ff @(posedge clk) begin
    last_q <= sample[31];
  end

  // glitch filter, the last sample passes unfiltered
  logic [32:0] extended;

  assign extended = {sample, last_q};

  for (genvar i = 0; i < 31; i++) begin : g_filter
    assign filtered[i] = (extended[i] & extended[i + 1]) | (extended[i] & extended[i + 2]) | (extended[i + 1] & extended[i + 2]);
  end

  assign filtered[31] = sample[31];
  assign transition = filtered ^ {filtered[30:0], last_q};

  // one edge per unit interval
  logic [7:0]  single;
  logic [15:0] position;

  for (genvar u = 0; u < 8; u++) begin : g_unit
    logic [3:0] bits;

    assign bits = transition[4 * u +: 4];

    always_comb begin
      single[u] = 1'b0;
      position[2 * u +: 2] = 2'd0;
      case (bits)
        4'b0001: begin
          single[u] = 1'b1;
          position[2 * u +: 2] = 2'd0;
        end
        4'b0010: begin
          single[u] = 1'b1;
          position[2 * u +: 2] = 2'd1;
        end
        4'b0100: begin
          single[u] = 1'b1;
          position[2 * u +: 2] = 2'd2;
        end
        4'b1000: begin
          single[u] = 1'b1;
          position[2 * u +: 2] = 2'd3;
        end
        default: begin
          single[u] = 1'b0;
          position[2 * u +: 2] = 2'd0;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    for (int u = 0; u < 8; u++) begin
      edge_valid[u] <= single[u] && window[u / 2];
    end
    edge_position <= position;
  end

endmodule
