// ============================================================================
// dbc_tile_frontier.sv : pending rows and one row read a cycle
// ============================================================================

module dbc_tile_frontier (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,

  input  logic [255:0] frontier_bits,
  input  logic         frontier_valid,

  output logic         read_valid,
  output logic [7:0]   read_address,
  output logic         row_ready,
  output logic         busy
);

  // ==========================================================================
  // Frontier input register
  // ==========================================================================

  logic [255:0] incoming_bits;
  logic         incoming_valid;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      incoming_valid <= 1'b0;
    end else begin
      incoming_valid <= frontier_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    incoming_bits <= frontier_bits;
  end

  // ==========================================================================
  // Lowest pending row
  // ==========================================================================

  // Inclusive prefix OR of 16 bits in four levels
  function automatic logic [15:0] sklansky_or(input logic [15:0] bits);
    logic [15:0] level;
    level = bits;
    for (int stage = 0; stage < 4; stage++) begin
      for (int position = 0; position < 16; position++) begin
        if (position[stage]) begin
          level[position] = level[position] | level[((position >> stage) << stage) - 1];
        end
      end
    end
    return level;
  endfunction

  // Sixteen groups of sixteen: the lowest group with a pending bit and the
  // lowest bit of every group are found side by side, so the selected bit is
  // cleared in the same cycle and is never read twice. The prefix ORs are
  // spelled out as trees, because a chained form misses the cycle.
  logic [255:0] pending;
  logic [15:0]  group_any;
  logic [15:0]  group_below;
  logic [255:0] bit_below;
  logic [255:0] bit_first;
  logic [3:0]   local_index [16];
  logic [255:0] taken;
  logic         pending_any;

  for (genvar group = 0; group < 16; group++) begin : g_group
    logic [15:0] bits;
    logic [15:0] prefix;

    assign bits             = pending[16*group +: 16];
    assign prefix           = sklansky_or(bits);
    assign group_any[group] = prefix[15];

    assign bit_below[16*group +: 16] = {prefix[14:0], 1'b0};
    assign bit_first[16*group +: 16] = bits & ~bit_below[16*group +: 16];
    assign taken[16*group +: 16]     = bit_first[16*group +: 16] & {16{~group_below[group]}};

    always_comb begin
      local_index[group] = '0;
      for (int position = 0; position < 16; position++) begin
        if (bit_first[16*group + position]) begin
          local_index[group] = local_index[group] | 4'(position);
        end
      end
    end
  end

  logic [15:0] group_prefix;

  assign group_prefix = sklansky_or(group_any);
  assign group_below  = {group_prefix[14:0], 1'b0};
  assign pending_any  = group_prefix[15];

  logic [7:0] selected_index;

  always_comb begin
    selected_index = '0;
    for (int group = 0; group < 16; group++) begin
      if (group_any[group] && !group_below[group]) begin
        selected_index = selected_index | {4'(group), local_index[group]};
      end
    end
  end

  // ==========================================================================
  // Pending register
  // ==========================================================================

  logic pending_clk;
  logic pending_enable;

  assign pending_enable = incoming_valid | pending_any;

  dbc_clock_gate u_pending_gate (
    .clk         (core_clk),
    .enable      (pending_enable | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    if (!core_rst_n) begin
      pending <= '0;
    end else begin
      pending <= (pending & ~taken) | (incoming_bits & {256{incoming_valid}});
    end
  end

  // ==========================================================================
  // Read address and row pipeline
  // ==========================================================================

  // read_valid is the cycle whose closing edge samples the address in the
  // slice SRAMs. The row is in the collar registers two edges later.
  logic access_valid;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      read_valid   <= 1'b0;
      access_valid <= 1'b0;
      row_ready    <= 1'b0;
    end else begin
      read_valid   <= pending_any;
      access_valid <= read_valid;
      row_ready    <= access_valid;
    end
  end

  always_ff @(posedge pending_clk) begin
    read_address <= selected_index;
  end

  assign busy = incoming_valid | pending_any | read_valid | access_valid | row_ready;

endmodule
