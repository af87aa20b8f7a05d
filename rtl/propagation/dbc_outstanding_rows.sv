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

  // Sums are written as one addition of single bits, so that synthesis
  // builds a carry-save tree instead of a chain of adders.
  logic [5:0] group_sum [16];
  logic [5:0] group_sum_q [16];
  logic       group_valid_q;

  always_comb begin
    for (int group = 0; group < 16; group++) begin
      group_sum[group] = '0;
      for (int bit_index = 0; bit_index < 32; bit_index++) begin
        group_sum[group] = group_sum[group] + 6'(frontier_bits[32*group + bit_index]);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int group = 0; group < 16; group++) begin
      group_sum_q[group] <= group_sum[group];
    end
  end

  // ==========================================================================
  // Stage 2: add the groups
  // ==========================================================================

  logic [9:0] total;
  logic [9:0] total_q;
  logic       total_valid_q;

  always_comb begin
    total = '0;
    for (int group = 0; group < 16; group++) begin
      total = total + 10'(group_sum_q[group]);
    end
  end

  always_ff @(posedge core_clk) begin
    total_q <= total;
  end

  // ==========================================================================
  // Outstanding count
  // ==========================================================================

  // The count is raised three edges after the frontier register loads. The
  // first row of that frontier reaches the chain input register six edges
  // after it at the earliest (near tile), so the count never runs below zero.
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
