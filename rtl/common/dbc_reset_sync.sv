// ============================================================================
// dbc_reset_sync.sv : reset synchronizer with port-gating output
// ============================================================================

module dbc_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic port_enable,
  output logic sync_rst_n
);

  // Asynchronous stages
  // Both stages clear at once when the port reset falls. Their output is used
  // only to gate handshake ports, because it falls at any point in the cycle.
  logic clear_n;
  logic async_first;
  logic async_second;

  assign clear_n = rst_n | test_mode;

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      async_first  <= 1'b0;
      async_second <= 1'b0;
    end else begin
      async_first  <= 1'b1;
      async_second <= async_first;
    end
  end

  assign port_enable = async_second;

  // Synchronous stages
  // Every synchronous reset is driven from here, so that assertion also
  // reaches the domain on a clock edge.
  logic sync_first;
  logic sync_second;

  always_ff @(posedge clk) begin
    sync_first  <= async_second;
    sync_second <= sync_first;
  end

  assign sync_rst_n = sync_second;

endmodule
