// ============================================================================
// dbc_broadcast.sv : broadcast and configuration pipeline to the partitions
// ============================================================================

module dbc_broadcast (
  input  logic             core_clk,
  input  logic             core_rst_n,

  input  logic             load_valid,
  input  logic [9:0]       load_index,
  input  logic [63:0]      load_data,

  input  logic             column_valid,
  input  logic [1:0]       column_op,
  input  logic             column_first,
  input  logic             column_last,
  input  logic [9:0]       column_index,
  input  logic             column_final,
  input  logic [3:0][63:0] read_data,

  input  logic [25:0]      frame_epsilon,
  input  logic [31:0]      frame_weights,
  input  logic [10:0]      frame_min_neighbors,
  input  logic [10:0]      frame_count,

  output logic [3:0]       bcast_valid,
  output logic [3:0][1:0]  bcast_op,
  output logic [3:0]       bcast_first,
  output logic [3:0]       bcast_last,
  output logic [3:0][9:0]  bcast_index,
  output logic [3:0][63:0] bcast_data,
  output logic [3:0][25:0] cfg_epsilon,
  output logic [3:0][31:0] cfg_weights,
  output logic [3:0][10:0] cfg_min_neighbors,
  output logic [3:0][10:0] cfg_count,

  output logic             frame_start,
  output logic [10:0]      frame_start_count,
  output logic             matrix_final
);

  localparam logic [1:0] OP_LOAD  = 2'd0;
  localparam logic [1:0] OP_START = 2'd1;

  // ==========================================================================
  // Source register
  // ==========================================================================

  // Loading ends before the sequencer starts, so the two sources never
  // meet and load_valid alone selects.
  logic        source_valid;
  logic [1:0]  source_op;
  logic        source_first;
  logic        source_last;
  logic [9:0]  source_index;
  logic [63:0] source_data;
  logic        source_start;
  logic        source_final;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      source_valid <= 1'b0;
      source_start <= 1'b0;
      source_final <= 1'b0;
    end else begin
      source_valid <= load_valid | column_valid;
      source_start <= column_valid & (column_op == OP_START);
      source_final <= column_valid & column_final;
    end
  end

  always_ff @(posedge core_clk) begin
    source_op    <= load_valid ? OP_LOAD : column_op;
    source_first <= ~load_valid & column_first;
    source_last  <= ~load_valid & column_last;
    source_index <= load_valid ? load_index : column_index;
    source_data  <= load_valid ? load_data : read_data[column_index[9:8]];
  end

  // ==========================================================================
  // Side registers
  // ==========================================================================

  // One copy runs west and one east, halfway to the far tiles' south pins.
  // The copies carry keep attributes, because synthesis would otherwise
  // merge them into one register and undo the placement.
  logic [1:0]       side_valid;
  logic [1:0][1:0]  side_op;
  logic [1:0]       side_first;
  logic [1:0]       side_last;
  logic [1:0][9:0]  side_index;
  logic [1:0][63:0] side_data;
  logic [1:0][25:0] side_epsilon;
  logic [1:0][31:0] side_weights;
  logic [1:0][10:0] side_min_neighbors;
  logic [1:0][10:0] side_count;

  for (genvar side = 0; side < 2; side++) begin : g_side
    (* keep *) always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        side_valid[side] <= 1'b0;
      end else begin
        side_valid[side] <= source_valid;
      end
    end

    (* keep *) always_ff @(posedge core_clk) begin
      side_op[side]            <= source_op;
      side_first[side]         <= source_first;
      side_last[side]          <= source_last;
      side_index[side]         <= source_index;
      side_data[side]          <= source_data;
      side_epsilon[side]       <= frame_epsilon;
      side_weights[side]       <= frame_weights;
      side_min_neighbors[side] <= frame_min_neighbors;
      side_count[side]         <= frame_count;
    end
  end

  // ==========================================================================
  // Tile registers
  // ==========================================================================

  // Tiles 0 and 1 are fed from the west copy, tiles 2 and 3 from the east.
  // Each copy sits at its tile's south pins.
  for (genvar tile = 0; tile < 4; tile++) begin : g_tile
    localparam int SIDE = tile / 2;

    (* keep *) always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        bcast_valid[tile] <= 1'b0;
      end else begin
        bcast_valid[tile] <= side_valid[SIDE];
      end
    end

    (* keep *) always_ff @(posedge core_clk) begin
      bcast_op[tile]          <= side_op[SIDE];
      bcast_first[tile]       <= side_first[SIDE];
      bcast_last[tile]        <= side_last[SIDE];
      bcast_index[tile]       <= side_index[SIDE];
      bcast_data[tile]        <= side_data[SIDE];
      cfg_epsilon[tile]       <= side_epsilon[SIDE];
      cfg_weights[tile]       <= side_weights[SIDE];
      cfg_min_neighbors[tile] <= side_min_neighbors[SIDE];
      cfg_count[tile]         <= side_count[SIDE];
    end
  end

  // ==========================================================================
  // Propagation registers
  // ==========================================================================

  // Same depth as the tile path, so frame_start arrives with START.
  logic        middle_start;
  logic        middle_final;
  logic [10:0] middle_count;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      middle_start <= 1'b0;
      middle_final <= 1'b0;
      frame_start  <= 1'b0;
      matrix_final <= 1'b0;
    end else begin
      middle_start <= source_start;
      middle_final <= source_final;
      frame_start  <= middle_start;
      matrix_final <= middle_final;
    end
  end

  (* keep *) always_ff @(posedge core_clk) begin
    middle_count      <= frame_count;
    frame_start_count <= middle_count;
  end

endmodule
