// ============================================================================
// dbc_regs_apply.sv : core side of the configuration apply handshake
// ============================================================================

module dbc_regs_apply (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        core_port_enable,
  input  logic        request,
  input  logic [25:0] held_epsilon,
  input  logic [31:0] held_weights,
  input  logic [10:0] held_min_neighbors,
  output logic        ack,
  output logic [25:0] cfg_epsilon,
  output logic [31:0] cfg_weights,
  output logic [10:0] cfg_min_neighbors
);

  // --------------------------------------------------------------------------
  // Request synchronizer
  // --------------------------------------------------------------------------

  logic request_sync;
  logic copy;
  logic ack_held;

  dbc_sync u_request_sync (
    .clk      (core_clk),
    .async_in (request),
    .sync_out (request_sync)
  );

  // The acknowledge is held low through a core reset, so that a request still
  // high at release is copied again.
  assign copy = request_sync & ~ack_held;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      ack_held <= 1'b0;
    end else begin
      ack_held <= request_sync;
    end
  end

  // The synchronous reset reaches the shadow two edges after the port reset
  // falls, so a copy made in between is lost. The acknowledge is therefore
  // hidden from the fabric from the moment the port reset falls, and the
  // request stays up until the core copies it again after release.
  assign ack = ack_held & core_port_enable;

  // --------------------------------------------------------------------------
  // Core shadow
  // --------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      cfg_epsilon       <= 26'h000_0400;
      cfg_weights       <= 32'h0101_0101;
      cfg_min_neighbors <= 11'd4;
    end else if (copy) begin
      cfg_epsilon       <= held_epsilon;
      cfg_weights       <= held_weights;
      cfg_min_neighbors <= held_min_neighbors;
    end
  end

endmodule
