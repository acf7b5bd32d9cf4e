module rdp_read_decode (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [3:0]  dfi_rddata_en,
  input  logic [31:0] dfi_rddata_cs,

  input  logic        ready,
  input  logic        enable,
  input  logic [2:0]  fsp,
  input  logic [4:0]  read_latency,

  output logic        cmd_rank_valid,
  output logic [5:0]  cmd_rank,
  output logic [4:0]  cmd_rank_lead,
  output logic [3:0]  cmd_gate,
  output logic        dropped_read,
  output logic        bad_cs
);

  localparam int LEAD_MIN = 6;
  localparam int LEAD_MAX = 16;
  localparam int DEPTH = LEAD_MAX + 2;

  logic                  reset_n;
  logic [3:0]            enable_in;
  logic [31:0]           select_in;

  logic                  covered_all;
  logic [2:0]            tail_next;
  logic [2:0]            tail;
  logic [3:0]            free;
  logic [3:0]            first;
  logic                  start;
  logic [2:0]            head_mask;
  logic [7:0]            phase_select;
  logic [3:0]            phase_single;
  logic [3:0][2:0]       phase_rank;
  logic                  select_single;
  logic [2:0]            rank;
  logic                  accept;

  logic                  line_empty;
  logic [4:0]            lead_active;
  logic [4:0]            lead;
  logic [2:0]            burst_head;
  logic [3:0]            burst_tail;
  logic [DEPTH-1:0][3:0] line;
  logic [DEPTH-1:0][3:0] line_shift;
  logic [DEPTH-1:0][3:0] line_insert;

  // reset input register
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // dfi input registers
  always_ff @(posedge clk) begin
    enable_in <= dfi_rddata_en;
    select_in <= dfi_rddata_cs;
  end

  // burst framing
  // a burst covers eight phases from its first one, so the first phase of the next burst is the
  // earliest enabled phase that no earlier burst covers.
  assign free = enable_in & ~({4{covered_all}} | {1'b0, tail});
  assign first[0] = free[0];
  assign first[1] = free[1] && !free[0];
  assign first[2] = free[2] && free[1:0] == 2'b00;
  assign first[3] = free[3] && free[2:0] == 3'b000;
  assign start = free != 4'd0;

  assign head_mask[0] = first[0];
  assign head_mask[1] = first[1:0] != 2'b00;
  assign head_mask[2] = first[2:0] != 3'b000;

  // framing has no reset and goes on through a reset, so that the rest of a burst that was cut by
  // the reset is never taken for a new burst after it.
  always_ff @(posedge clk) begin
    covered_all <= start;
    tail_next <= {3{start}} & ~head_mask;
    tail <= tail_next;
  end

  // rank of every phase, ahead of the framing
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      phase_select = select_in[8*p +: 8];
      phase_single[p] = phase_select != 8'd0 && (phase_select & (phase_select - 8'd1)) == 8'd0;
      phase_rank[p][0] = phase_select[1] || phase_select[3] || phase_select[5] || phase_select[7];
      phase_rank[p][1] = phase_select[2] || phase_select[3] || phase_select[6] || phase_select[7];
      phase_rank[p][2] = phase_select[4] || phase_select[5] || phase_select[6] || phase_select[7];
    end
  end

  assign select_single = (first & phase_single) != 4'd0;
  assign rank = ({3{first[0]}} & phase_rank[0])
              | ({3{first[1]}} & phase_rank[1])
              | ({3{first[2]}} & phase_rank[2])
              | ({3{first[3]}} & phase_rank[3]);
  assign accept = select_single && ready && enable;

  // read latency
  // a new latency is taken only while no decoded burst waits for its gate, so that bursts keep
  // their gate position and their order. a burst decoded in the previous cycle counts as waiting.
  assign line_empty = line == '0 && !cmd_rank_valid;
  assign lead = line_empty ? read_latency - 5'd2 : lead_active;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lead_active <= 5'd6;
    end else begin
      lead_active <= lead;
    end
  end

  // decoded command
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cmd_rank_valid <= 1'b0;
      dropped_read <= 1'b0;
      bad_cs <= 1'b0;
    end else begin
      cmd_rank_valid <= accept;
      dropped_read <= start && !(ready && enable);
      bad_cs <= start && !select_single;
    end
  end

  // loaded for every first phase, and read only with cmd_rank_valid
  always_ff @(posedge clk) begin
    if (start) begin
      cmd_rank <= {fsp, rank};
      cmd_rank_lead <= lead;
      burst_head <= head_mask;
    end
  end

  // gate delay line
  // the gate of a burst is written one cycle after cmd_rank_valid, from the registered command.
  // an entry written to place k at the end of that cycle reaches cmd_gate k+1 cycles later, so the
  // burst's three gate words go to places lead-1 to lead+1.
  assign burst_tail = {1'b0, ~burst_head};
  assign line_shift = {4'd0, line[DEPTH-1:1]};

  always_comb begin
    line_insert = '0;
    for (int k = LEAD_MIN - 1; k <= LEAD_MAX - 1; k++) begin
      line_insert[k] |= {4{cmd_rank_valid && cmd_rank_lead == 5'(k + 1)}} & {1'b1, burst_head};
    end
    for (int k = LEAD_MIN; k <= LEAD_MAX; k++) begin
      line_insert[k] |= {4{cmd_rank_valid && cmd_rank_lead == 5'(k)}};
    end
    for (int k = LEAD_MIN + 1; k <= LEAD_MAX + 1; k++) begin
      line_insert[k] |= {4{cmd_rank_valid && cmd_rank_lead == 5'(k - 1)}} & burst_tail;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      line <= '0;
    end else begin
      line <= line_shift | line_insert;
    end
  end

  assign cmd_gate = line[0];

endmodule
