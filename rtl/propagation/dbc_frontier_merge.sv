// ============================================================================
// dbc_frontier_merge.sv : visited, member, core and frontier vectors
// ============================================================================

module dbc_frontier_merge (
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic          scan_en,

  input  logic          clear,
  input  logic [10:0]   count,
  input  logic          vector_enable,
  input  logic [3:0]    core_load,

  input  logic [1023:0] chain0_data,
  input  logic          chain0_row,
  input  logic [1023:0] chain1_data,
  input  logic          chain1_row,

  input  logic          seed_inject,
  input  logic [9:0]    seed_index,
  input  logic          member_clear,
  input  logic [7:0]    member_clear_word,
  input  logic          member_load_visited,

  output logic [1023:0] visited,
  output logic [1023:0] member,
  output logic [1023:0] core,
  output logic [1023:0] frontier_bits,
  output logic [3:0]    frontier_valid
);

  // ==========================================================================
  // Clock gates
  // ==========================================================================

  logic       reset;
  logic       vector_clk;
  logic [3:0] core_clk_gated;

  assign reset = ~core_rst_n;

  dbc_clock_gate u_vector_gate (
    .clk         (core_clk),
    .enable      (vector_enable | clear | reset),
    .test_enable (scan_en),
    .gated_clk   (vector_clk)
  );

  // One gate for each tile's core flags, opened only by that tile's core word
  for (genvar tile = 0; tile < 4; tile++) begin : g_core_gate
    dbc_clock_gate u_core_gate (
      .clk         (core_clk),
      .enable      (core_load[tile]),
      .test_enable (scan_en),
      .gated_clk   (core_clk_gated[tile])
    );
  end

  // ==========================================================================
  // Decoders
  // ==========================================================================

  // Points at or above N start as visited, so stale adjacency bits above N
  // can never join a cluster and no other mask is needed.
  logic [5:0]  count_high;
  logic [4:0]  count_low;
  logic [31:0] above_high;
  logic [31:0] equal_high;
  logic [31:0] above_low;

  assign count_high = count[10:5];
  assign count_low  = count[4:0];

  for (genvar position = 0; position < 32; position++) begin : g_count_decode
    assign above_high[position] = 6'(position) > count_high;
    assign equal_high[position] = 6'(position) == count_high;
    assign above_low[position]  = 5'(position) >= count_low;
  end

  logic [31:0] seed_high;
  logic [31:0] seed_low;

  for (genvar position = 0; position < 32; position++) begin : g_seed_decode
    assign seed_high[position] = seed_inject & (seed_index[9:5] == 5'(position));
    assign seed_low[position]  = seed_index[4:0] == 5'(position);
  end

  logic [31:0] clear_high;
  logic [7:0]  clear_low;

  for (genvar position = 0; position < 32; position++) begin : g_clear_high
    assign clear_high[position] = member_clear & (member_clear_word[7:3] == 5'(position));
  end

  for (genvar position = 0; position < 8; position++) begin : g_clear_low
    assign clear_low[position] = member_clear_word[2:0] == 3'(position);
  end

  // ==========================================================================
  // Merge
  // ==========================================================================

  logic [1023:0] above_count;
  logic [1023:0] seed_bits;
  logic [1023:0] clear_bits;
  logic [1023:0] row;
  logic [1023:0] fresh;
  logic [1023:0] frontier_next;

  for (genvar point = 0; point < 1024; point++) begin : g_point
    assign above_count[point] = above_high[point / 32] | (equal_high[point / 32] & above_low[point % 32]);
    assign seed_bits[point]   = seed_high[point / 32] & seed_low[point % 32];
    assign clear_bits[point]  = clear_high[point / 32] & clear_low[(point / 4) % 8];
  end

  assign row           = (chain0_data & {1024{chain0_row}}) | (chain1_data & {1024{chain1_row}}) | seed_bits;
  assign fresh         = row & ~visited;
  assign frontier_next = fresh & core;

  always_ff @(posedge vector_clk) begin
    if (clear) begin
      visited <= above_count;
    end else begin
      visited <= visited | fresh;
    end
  end

  always_ff @(posedge vector_clk) begin
    if (clear || reset) begin
      member <= '0;
    end else if (member_load_visited) begin
      member <= visited;
    end else begin
      member <= (member & ~clear_bits) | fresh;
    end
  end

  // ==========================================================================
  // Frontier register
  // ==========================================================================

  always_ff @(posedge vector_clk) begin
    if (clear || reset) begin
      frontier_bits  <= '0;
      frontier_valid <= '0;
    end else begin
      frontier_bits <= frontier_next;
      for (int tile = 0; tile < 4; tile++) begin
        frontier_valid[tile] <= |frontier_next[256*tile +: 256];
      end
    end
  end

  // ==========================================================================
  // Core vector
  // ==========================================================================

  // A core word carries every flag of its tile, so each slice is loaded
  // whole and needs no clear.
  logic [1023:0] core_word;

  assign core_word = {chain1_data[1023:512], chain0_data[511:0]};

  for (genvar tile = 0; tile < 4; tile++) begin : g_core_slice
    logic [255:0] flags;

    always_ff @(posedge core_clk_gated[tile]) begin
      flags <= core_word[256*tile +: 256];
    end

    assign core[256*tile +: 256] = flags;
  end

endmodule
