// ============================================================================
// dbc_sync.sv : two-stage synchronizer for a level signal
// ============================================================================

module dbc_sync (
  input  logic clk,
  input  logic async_in,
  output logic sync_out
);

  // No reset, so that each stage feeds only the next one. The source is
  // reset, so the output is known two edges after the source settles.
  logic stage_first;
  logic stage_second;

  always_ff @(posedge clk) begin
    stage_first  <= async_in;
    stage_second <= stage_first;
  end

  assign sync_out = stage_second;

endmodule
