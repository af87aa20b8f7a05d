// ============================================================================
// dbc_regs_status.sv : core side of the status handshake
// ============================================================================

module dbc_regs_status (
  input  logic        core_clk,
  input  logic        clear_n,
  input  logic        stat_frame_done,
  input  logic        stat_overflow,
  input  logic [10:0] stat_detections,
  input  logic [15:0] stat_clusters,
  input  logic [31:0] stat_matrix_cycles,
  input  logic [31:0] stat_expansion_cycles,
  input  logic        stat_bist_done,
  input  logic        stat_bist_fail,
  input  logic [40:0] stat_bist_result,
  input  logic        ack,
  output logic        request,
  output logic        held_frame_done,
  output logic        held_overflow,
  output logic        held_bist_done,
  output logic [10:0] held_detections,
  output logic [15:0] held_clusters,
  output logic [31:0] held_matrix_cycles,
  output logic [31:0] held_expansion_cycles,
  output logic        held_bist_fail,
  output logic [40:0] held_bist_result
);

  // --------------------------------------------------------------------------
  // Latest results
  // --------------------------------------------------------------------------

  // No reset, because these are read only together with a set event flag.
  logic [10:0] last_detections;
  logic [15:0] last_clusters;
  logic [31:0] last_matrix_cycles;
  logic [31:0] last_expansion_cycles;
  logic        last_bist_fail;
  logic [40:0] last_bist_result;

  always_ff @(posedge core_clk) begin
    if (stat_frame_done) begin
      last_detections       <= stat_detections;
      last_clusters         <= stat_clusters;
      last_matrix_cycles    <= stat_matrix_cycles;
      last_expansion_cycles <= stat_expansion_cycles;
    end
  end

  always_ff @(posedge core_clk) begin
    if (stat_bist_done) begin
      last_bist_fail   <= stat_bist_fail;
      last_bist_result <= stat_bist_result;
    end
  end

  // --------------------------------------------------------------------------
  // Event flags
  // --------------------------------------------------------------------------

  logic ack_sync;
  logic frame_flag;
  logic overflow_flag;
  logic bist_flag;
  logic launch;

  dbc_sync u_ack_sync (
    .clk      (core_clk),
    .async_in (ack),
    .sync_out (ack_sync)
  );

  // A result that the core has reported is sent to the fabric whatever
  // resets follow, since the frame or BIST run behind it has ended. The flags
  // and the request are therefore cleared only when both domains are in reset
  // together, as at power-on, and a core reset alone neither cuts a request
  // nor drops a flag.
  assign launch = (frame_flag | overflow_flag | bist_flag) & ~request & ~ack_sync;

  // An event in the launch cycle keeps its flag and goes with the next
  // transfer, so no event is lost while one is in flight.
  always_ff @(posedge core_clk) begin
    if (!clear_n) begin
      frame_flag    <= 1'b0;
      overflow_flag <= 1'b0;
      bist_flag     <= 1'b0;
    end else begin
      frame_flag    <= stat_frame_done | (frame_flag & ~launch);
      overflow_flag <= stat_overflow | (overflow_flag & ~launch);
      bist_flag     <= stat_bist_done | (bist_flag & ~launch);
    end
  end

  // --------------------------------------------------------------------------
  // Request and holding registers
  // --------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (!clear_n) begin
      request <= 1'b0;
    end else if (launch) begin
      request <= 1'b1;
    end else if (ack_sync) begin
      request <= 1'b0;
    end
  end

  // The holding registers have no reset: they are read only together with a
  // request, and stay whole while it is high.
  always_ff @(posedge core_clk) begin
    if (launch) begin
      held_frame_done       <= frame_flag;
      held_overflow         <= overflow_flag;
      held_bist_done        <= bist_flag;
      held_detections       <= last_detections;
      held_clusters         <= last_clusters;
      held_matrix_cycles    <= last_matrix_cycles;
      held_expansion_cycles <= last_expansion_cycles;
      held_bist_fail        <= last_bist_fail;
      held_bist_result      <= last_bist_result;
    end
  end

endmodule
