module rdp_reset_sync #(
  parameter int LEAVES = 8,
  parameter int GROUPS = 2
) (
  input  logic              clk,
  input  logic              rst_async_n,
  output logic [LEAVES-1:0] rst_leaf_n
);

  localparam int PER_GROUP = LEAVES / GROUPS;

  logic              rst_sync_n;
  logic [GROUPS-1:0] rst_group_n;

  rdp_sync u_sync (
    .clk (clk),
    .d   (rst_async_n),
    .q   (rst_sync_n)
  );

  // distribution tree
  // every group and leaf register is meant to stay a separate register, placed near its loads, so
  // that each stage spans only part of the die.
  always_ff @(posedge clk) begin
    rst_group_n <= {GROUPS{rst_sync_n}};
    for (int i = 0; i < LEAVES; i++) begin
      rst_leaf_n[i] <= rst_group_n[i/PER_GROUP];
    end
  end

endmodule
