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

  // Sixteen groups of sixteen: the lowest group with a pending bit and the
  // lowest bit of every group are found side by side, so the selected bit is
  // cleared in the same cycle and is never read twice.
  logic [255:0] pending;
  logic [15:0]  group_any;
  logic [15:0]  group_first;
  logic [255:0] bit_first;
  logic [3:0]   local_index [16];
  logic [255:0] taken;
  logic         pending_any;

  for (genvar group = 0; group < 16; group++) begin : g_group
    logic [15:0] bits;

    assign bits             = pending[16*group +: 16];
    assign group_any[group] = |bits;

    if (group == 0) begin : g_lowest
      assign group_first[group] = group_any[group];
    end else begin : g_higher
      assign group_first[group] = group_any[group] & ~(|group_any[group-1:0]);
    end

    for (genvar position = 0; position < 16; position++) begin : g_bit
      if (position == 0) begin : g_lowest
        assign bit_first[16*group + position] = bits[position];
      end else begin : g_higher
        assign bit_first[16*group + position] = bits[position] & ~(|bits[position-1:0]);
      end
      assign taken[16*group + position] = bit_first[16*group + position] & group_first[group];
    end

    always_comb begin
      local_index[group] = '0;
      for (int position = 0; position < 16; position++) begin
        if (bit_first[16*group + position]) begin
          local_index[group] = local_index[group] | 4'(position);
        end
      end
    end
  end

  assign pending_any = |group_any;

  logic [7:0] selected_index;

  always_comb begin
    selected_index = '0;
    for (int group = 0; group < 16; group++) begin
      if (group_first[group]) begin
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
