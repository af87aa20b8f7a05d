// ============================================================================
// dbc_seed_search.sv : lowest unvisited core point, two stages
// ============================================================================

module dbc_seed_search (
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic [1023:0] core,
  input  logic [1023:0] visited,
  output logic          found,
  output logic [9:0]    index
);

  logic [1023:0] candidate;

  assign candidate = core & ~visited;

  // ==========================================================================
  // Stage 1: lowest candidate in each group of 32
  // ==========================================================================

  logic [31:0] group_found;
  logic [4:0]  group_index [32];
  logic [31:0] group_found_q;
  logic [4:0]  group_index_q [32];

  for (genvar group = 0; group < 32; group++) begin : g_group
    dbc_lowest_index #(
      .LEVELS (5)
    ) u_group (
      .bits  (candidate[32*group +: 32]),
      .found (group_found[group]),
      .index (group_index[group])
    );

    always_ff @(posedge core_clk) begin
      group_index_q[group] <= group_index[group];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      group_found_q <= '0;
    end else begin
      group_found_q <= group_found;
    end
  end

  // ==========================================================================
  // Stage 2: lowest group
  // ==========================================================================

  logic       any_group;
  logic [4:0] lowest_group;

  dbc_lowest_index #(
    .LEVELS (5)
  ) u_groups (
    .bits  (group_found_q),
    .found (any_group),
    .index (lowest_group)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      found <= 1'b0;
    end else begin
      found <= any_group;
    end
  end

  always_ff @(posedge core_clk) begin
    index <= {lowest_group, group_index_q[lowest_group]};
  end

endmodule
