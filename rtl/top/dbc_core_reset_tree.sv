// ============================================================================
// dbc_core_reset_tree.sv : registered core reset tree and port release
// ============================================================================

module dbc_core_reset_tree (
  input  logic       core_clk,
  input  logic       sync_rst_n,
  output logic [3:0] tile_rst_n,
  output logic       propagation_rst_n,
  output logic       top_rst_n,
  output logic       ports_open
);

  // Tree stage
  // One flop for each partition and one for the top, all at the same depth.
  // Each partition registers its reset once more, so its flops leave reset
  // one core edge after the top's. The keep attribute stops synthesis from
  // merging the flops, which are placed apart.
  for (genvar tile = 0; tile < 4; tile++) begin : g_tile
    (* keep *) always_ff @(posedge core_clk) begin
      tile_rst_n[tile] <= sync_rst_n;
    end
  end

  (* keep *) always_ff @(posedge core_clk) begin
    propagation_rst_n <= sync_rst_n;
  end

  (* keep *) always_ff @(posedge core_clk) begin
    top_rst_n <= sync_rst_n;
  end

  // Port release
  // The ports open one edge after the tree, so that no transfer is taken
  // while a partition is still in reset.
  always_ff @(posedge core_clk) begin
    if (!top_rst_n) begin
      ports_open <= 1'b0;
    end else begin
      ports_open <= 1'b1;
    end
  end

endmodule
