// ============================================================================
// dbc_outstanding_rows.sv : rows owed to one chain, with popcount
// ============================================================================

module dbc_outstanding_rows (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         clear,
  input  logic [511:0] frontier_bits,
  input  logic         frontier_any,
  input  logic [1:0]   arrivals,
  output logic         count_zero,
  output logic         pending
);

  // ==========================================================================
  // Stage 1: count each group of 32
  // ==========================================================================

  logic [5:0] group_sum [16];
  logic [5:0] group_sum_q [16];
  logic       group_valid_q;

  for (genvar group = 0; group < 16; group++) begin : g_group
    logic [5:0] node_sum [63:1];

    for (genvar leaf = 0; leaf < 32; leaf++) begin : g_leaf
      assign node_sum[32 + leaf] = {5'd0, frontier_bits[32*group + leaf]};
    end

    for (genvar node = 1; node < 32; node++) begin : g_node
      assign node_sum[node] = node_sum[2*node] + node_sum[2*node + 1];
    end

    assign group_sum[group] = node_sum[1];

    always_ff @(posedge core_clk) begin
      group_sum_q[group] <= group_sum[group];
    end
  end

  // ==========================================================================
  // Stage 2: add the groups
  // ==========================================================================

  logic [9:0] total_sum [31:1];
  logic [9:0] total_q;
  logic       total_valid_q;

  for (genvar leaf = 0; leaf < 16; leaf++) begin : g_total_leaf
    assign total_sum[16 + leaf] = {4'd0, group_sum_q[leaf]};
  end

  for (genvar node = 1; node < 16; node++) begin : g_total_node
    assign total_sum[node] = total_sum[2*node] + total_sum[2*node + 1];
  end

  always_ff @(posedge core_clk) begin
    total_q <= total_sum[1];
  end

  // ==========================================================================
  // Outstanding count
  // ==========================================================================

  // The count is raised one cycle after stage 2 and never before the rows
  // return, because a row needs at least nine cycles from the frontier
  // register back to the chain input register.
  logic [9:0] count;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || clear) begin
      group_valid_q <= 1'b0;
      total_valid_q <= 1'b0;
      count         <= '0;
    end else begin
      group_valid_q <= frontier_any;
      total_valid_q <= group_valid_q;
      count         <= count + (total_valid_q ? total_q : 10'd0) - {8'd0, arrivals};
    end
  end

  assign count_zero = count == 10'd0;
  assign pending    = frontier_any | group_valid_q | total_valid_q;

endmodule
