// ============================================================================
// dbc_tile_chain.sv : row chain from the far edge to the near edge
// ============================================================================

module dbc_tile_chain (
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic          scan_en,

  input  logic [1023:0] chain_in_data,
  input  logic          chain_in_type,
  input  logic          chain_in_valid,

  input  logic          row_ready,
  input  logic [1023:0] row_data,
  input  logic [3:0]    core_send,
  input  logic [255:0]  core_flags,

  output logic [1023:0] row_out_data,
  output logic          row_out_type,
  output logic [1:0]    row_out_valid,
  output logic          busy
);

  // ==========================================================================
  // Chain-in register
  // ==========================================================================

  logic [1023:0] far_data;
  logic          far_type;
  logic          far_valid;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      far_valid <= 1'b0;
    end else begin
      far_valid <= chain_in_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    far_data <= chain_in_data;
    far_type <= chain_in_type;
  end

  // ==========================================================================
  // Chain register
  // ==========================================================================

  // Data is held, not cleared, while its valid bit is low, so every word is
  // qualified by its valid bit here and in the propagation partition.
  logic          own_valid;
  logic          core_any;
  logic [1023:0] chain_next;
  logic [1023:0] chain_data;
  logic          chain_type;
  logic [1:0]    chain_valid;
  logic          chain_clk;

  assign core_any  = |core_send;
  assign own_valid = row_ready | core_any;

  for (genvar bit_index = 0; bit_index < 1024; bit_index++) begin : g_chain
    assign chain_next[bit_index] = (far_valid & far_data[bit_index]) | (row_ready & row_data[bit_index]) | (core_send[bit_index / 256] & core_flags[bit_index % 256]);
  end

  dbc_clock_gate u_chain_gate (
    .clk         (core_clk),
    .enable      (far_valid | own_valid),
    .test_enable (scan_en),
    .gated_clk   (chain_clk)
  );

  always_ff @(posedge chain_clk) begin
    chain_data <= chain_next;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      chain_valid <= '0;
      chain_type  <= 1'b0;
    end else begin
      chain_valid <= {far_valid, own_valid};
      chain_type  <= (far_valid & far_type) | core_any;
    end
  end

  // ==========================================================================
  // Row-out register
  // ==========================================================================

  logic out_clk;

  dbc_clock_gate u_out_gate (
    .clk         (core_clk),
    .enable      (|chain_valid),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    row_out_data <= chain_data;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      row_out_valid <= '0;
      row_out_type  <= 1'b0;
    end else begin
      row_out_valid <= chain_valid;
      row_out_type  <= chain_type;
    end
  end

  assign busy = (|chain_valid) | (|row_out_valid);

endmodule
