// ============================================================================
// dbc_tile.sv : distance tile partition
// ============================================================================

module dbc_tile #(
  parameter int LANES = 2
) (
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic [1:0]    tile_index,

  input  logic          bcast_valid,
  input  logic [1:0]    bcast_op,
  input  logic          bcast_first,
  input  logic          bcast_last,
  input  logic [9:0]    bcast_index,
  input  logic [63:0]   bcast_data,

  input  logic [25:0]   cfg_epsilon,
  input  logic [31:0]   cfg_weights,
  input  logic [10:0]   cfg_min_neighbors,
  input  logic [10:0]   cfg_count,

  input  logic [1023:0] chain_in_data,
  input  logic          chain_in_type,
  input  logic [1:0]    chain_in_valid,

  output logic [1023:0] row_out_data,
  output logic          row_out_type,
  output logic [1:0]    row_out_valid,

  input  logic [255:0]  frontier_bits,
  input  logic          frontier_valid,

  output logic          status_idle,
  output logic          status_matrix_done,

  input  logic          bist_start,
  output logic          bist_done,
  output logic [8:0]    bist_fail,

  input  logic          test_mode,
  input  logic          scan_en,
  input  logic [7:0]    scan_in,
  output logic [7:0]    scan_out
);

  localparam int LANE_BITS = $clog2(LANES);
  localparam int PASS_BITS = 8 - LANE_BITS;

  localparam logic [1:0] OP_LOAD   = 2'd0;
  localparam logic [1:0] OP_START  = 2'd1;
  localparam logic [1:0] OP_COLUMN = 2'd2;
  localparam logic [1:0] OP_FINISH = 2'd3;

  // Only 2, 4 and 8 lanes divide the 256 rows into whole passes.
  if (LANES != 2 && LANES != 4 && LANES != 8) begin : g_lanes_check
    dbc_tile_lanes_not_supported u_error ();
  end

  // Scan chains are stitched by the flow
  assign scan_out = '0;

  // ==========================================================================
  // Input registers
  // ==========================================================================

  // The partition reset is registered once here before it fans out.
  logic rst_n;

  always_ff @(posedge core_clk) begin
    rst_n <= core_rst_n;
  end

  logic [1:0] tile;

  always_ff @(posedge core_clk) begin
    tile <= tile_index;
  end

  logic        word_valid;
  logic [1:0]  word_op;
  logic        word_first;
  logic        word_last;
  logic [9:0]  word_index;
  logic [63:0] word_data;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= bcast_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    word_op    <= bcast_op;
    word_first <= bcast_first;
    word_last  <= bcast_last;
    word_index <= bcast_index;
    word_data  <= bcast_data;
  end

  logic bist_start_pulse;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      bist_start_pulse <= 1'b0;
    end else begin
      bist_start_pulse <= bist_start;
    end
  end

  // ==========================================================================
  // Broadcast decode
  // ==========================================================================

  logic load_valid;
  logic frame_start;
  logic column_valid;
  logic frame_finish;

  assign load_valid   = word_valid & (word_op == OP_LOAD) & (word_index[9:8] == tile);
  assign frame_start  = word_valid & (word_op == OP_START);
  assign column_valid = word_valid & (word_op == OP_COLUMN);
  assign frame_finish = word_valid & (word_op == OP_FINISH);

  // ==========================================================================
  // Frame configuration
  // ==========================================================================

  // The configuration inputs hold from START on, so they are sampled while
  // START sits in the broadcast input register.
  logic        config_clk;
  logic [25:0] epsilon;
  logic [31:0] weights;
  logic [10:0] min_neighbors;
  logic [10:0] frame_count;

  dbc_clock_gate u_config_gate (
    .clk         (core_clk),
    .enable      (frame_start),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    epsilon       <= cfg_epsilon;
    weights       <= cfg_weights;
    min_neighbors <= cfg_min_neighbors;
    frame_count   <= cfg_count;
  end

  // Rows of this tile that hold detections: min(N - 256 * tile, 256), at
  // least 0.
  logic [8:0]  tile_rows;
  logic [10:0] min_neighbors_less_one;

  always_comb begin
    if (frame_count[10:8] > 3'(tile)) begin
      tile_rows = 9'd256;
    end else if (frame_count[10:8] == 3'(tile)) begin
      tile_rows = {1'b0, frame_count[7:0]};
    end else begin
      tile_rows = 9'd0;
    end
  end

  assign min_neighbors_less_one = min_neighbors - 11'd1;

  // ==========================================================================
  // Matrix control
  // ==========================================================================

  logic             matrix_busy;
  logic             finish_seen;
  logic             lanes_empty;
  logic             core_ready;
  logic [3:0]       core_send;
  logic [LANES-1:0] lane_busy;

  assign core_ready = finish_seen & lanes_empty;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      matrix_busy        <= 1'b0;
      finish_seen        <= 1'b0;
      lanes_empty        <= 1'b1;
      core_send          <= '0;
      status_matrix_done <= 1'b0;
    end else if (frame_start) begin
      matrix_busy        <= 1'b1;
      finish_seen        <= 1'b0;
      lanes_empty        <= 1'b1;
      core_send          <= '0;
      status_matrix_done <= 1'b0;
    end else begin
      lanes_empty <= ~(|lane_busy) & ~column_valid;

      if (frame_finish) begin
        finish_seen <= 1'b1;
      end else if (core_ready) begin
        finish_seen <= 1'b0;
      end

      for (int index = 0; index < 4; index++) begin
        core_send[index] <= core_ready & (tile == 2'(index));
      end

      if (|core_send) begin
        matrix_busy        <= 1'b0;
        status_matrix_done <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Row memory
  // ==========================================================================

  logic [LANES-1:0] row_switch;
  logic [LANES-1:0] holding_load;
  logic [63:0]      holding_data;

  logic bist_active;
  logic bist_chip_enable;
  logic bist_write_enable;
  logic [7:0] bist_address;
  logic bist_write_value;
  logic bist_check;
  logic bist_expect_value;
  logic bist_clear;
  logic [8:0] collar_fail;

  dbc_tile_rows #(
    .LANES (LANES)
  ) u_rows (
    .core_clk          (core_clk),
    .core_rst_n        (rst_n),
    .load_valid        (load_valid),
    .load_address      (word_index[7:0]),
    .load_data         (word_data),
    .preload_start     (frame_start),
    .row_switch        (row_switch),
    .tile_rows         (tile_rows),
    .holding_load      (holding_load),
    .holding_data      (holding_data),
    .bist_active       (bist_active),
    .bist_chip_enable  (bist_chip_enable),
    .bist_write_enable (bist_write_enable),
    .bist_address      (bist_address),
    .bist_write_value  (bist_write_value),
    .bist_check        (bist_check),
    .bist_expect_value (bist_expect_value),
    .bist_clear        (bist_clear),
    .bist_fail         (collar_fail[8])
  );

  // ==========================================================================
  // Lanes
  // ==========================================================================

  // Entry l of the column arrays feeds lane l, so lane l sees a column one
  // cycle after lane l - 1.
  logic        column_in_valid [LANES+1];
  logic        column_in_first [LANES+1];
  logic        column_in_last  [LANES+1];
  logic [9:0]  column_in_index [LANES+1];
  logic [63:0] column_in_data  [LANES+1];

  assign column_in_valid[0] = column_valid;
  assign column_in_first[0] = word_first;
  assign column_in_last[0]  = word_last;
  assign column_in_index[0] = word_index;
  assign column_in_data[0]  = word_data;

  logic             lane_enable;
  logic [LANES-1:0] write_valid;
  logic [2:0]       write_slice [LANES];
  logic [7:0]       write_row   [LANES];
  logic [127:0]     write_word  [LANES];
  logic [LANES-1:0] flag_write;
  logic [7:0]       flag_row    [LANES];
  logic [LANES-1:0] flag_value;

  assign lane_enable = matrix_busy & (tile_rows != 9'd0);

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign row_switch[lane] = column_in_valid[lane] & column_in_first[lane];

    dbc_tile_lane #(
      .LANES (LANES),
      .LANE  (lane)
    ) u_lane (
      .core_clk               (core_clk),
      .core_rst_n             (rst_n),
      .scan_en                (scan_en),
      .lane_enable            (lane_enable),
      .frame_start            (frame_start),
      .epsilon                (epsilon),
      .weights                (weights),
      .min_neighbors          (min_neighbors),
      .min_neighbors_less_one (min_neighbors_less_one),
      .tile_rows              (tile_rows),
      .column_in_valid        (column_in_valid[lane]),
      .column_in_first        (column_in_first[lane]),
      .column_in_last         (column_in_last[lane]),
      .column_in_index        (column_in_index[lane]),
      .column_in_data         (column_in_data[lane]),
      .column_valid           (column_in_valid[lane+1]),
      .column_first           (column_in_first[lane+1]),
      .column_last            (column_in_last[lane+1]),
      .column_index           (column_in_index[lane+1]),
      .column_data            (column_in_data[lane+1]),
      .holding_load           (holding_load[lane]),
      .holding_data           (holding_data),
      .write_valid            (write_valid[lane]),
      .write_slice            (write_slice[lane]),
      .write_row              (write_row[lane]),
      .write_word             (write_word[lane]),
      .flag_write             (flag_write[lane]),
      .flag_row               (flag_row[lane]),
      .flag_value             (flag_value[lane]),
      .busy                   (lane_busy[lane])
    );
  end

  // ==========================================================================
  // Core flags
  // ==========================================================================

  // Row r belongs to lane r mod LANES, so each flag has one writer.
  logic         flags_clk;
  logic [255:0] core_flags;

  dbc_clock_gate u_flags_gate (
    .clk         (core_clk),
    .enable      (matrix_busy | frame_start),
    .test_enable (scan_en),
    .gated_clk   (flags_clk)
  );

  always_ff @(posedge flags_clk) begin
    for (int row = 0; row < 256; row++) begin
      if (frame_start) begin
        core_flags[row] <= 1'b0;
      end else if (flag_write[row % LANES] && (flag_row[row % LANES][7:LANE_BITS] == PASS_BITS'(row / LANES))) begin
        core_flags[row] <= flag_value[row % LANES];
      end
    end
  end

  // ==========================================================================
  // Slice memories
  // ==========================================================================

  logic          read_valid;
  logic [7:0]    read_address;
  logic [1023:0] read_data;

  dbc_tile_slices #(
    .LANES (LANES)
  ) u_slices (
    .core_clk          (core_clk),
    .core_rst_n        (rst_n),
    .write_valid       (write_valid),
    .write_slice       (write_slice),
    .write_row         (write_row),
    .write_word        (write_word),
    .read_valid        (read_valid),
    .read_address      (read_address),
    .read_data         (read_data),
    .bist_active       (bist_active),
    .bist_chip_enable  (bist_chip_enable),
    .bist_write_enable (bist_write_enable),
    .bist_address      (bist_address),
    .bist_write_value  (bist_write_value),
    .bist_check        (bist_check),
    .bist_expect_value (bist_expect_value),
    .bist_clear        (bist_clear),
    .bist_fail         (collar_fail[7:0])
  );

  // ==========================================================================
  // Pending rows
  // ==========================================================================

  logic row_ready;
  logic frontier_busy;

  dbc_tile_frontier u_frontier (
    .core_clk       (core_clk),
    .core_rst_n     (rst_n),
    .scan_en        (scan_en),
    .frontier_bits  (frontier_bits),
    .frontier_valid (frontier_valid),
    .read_valid     (read_valid),
    .read_address   (read_address),
    .row_ready      (row_ready),
    .busy           (frontier_busy)
  );

  // ==========================================================================
  // Row chain
  // ==========================================================================

  logic chain_busy;

  dbc_tile_chain u_chain (
    .core_clk       (core_clk),
    .core_rst_n     (rst_n),
    .scan_en        (scan_en),
    .chain_in_data  (chain_in_data),
    .chain_in_type  (chain_in_type),
    .chain_in_valid (chain_in_valid[0]),
    .row_ready      (row_ready),
    .row_data       (read_data),
    .core_send      (core_send),
    .core_flags     (core_flags),
    .row_out_data   (row_out_data),
    .row_out_type   (row_out_type),
    .row_out_valid  (row_out_valid),
    .busy           (chain_busy)
  );

  // ==========================================================================
  // Status
  // ==========================================================================

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      status_idle <= 1'b0;
    end else begin
      status_idle <= ~frontier_busy & ~chain_busy & ~matrix_busy;
    end
  end

  // ==========================================================================
  // Memory BIST
  // ==========================================================================

  dbc_bist_sequencer #(
    .MACROS (9)
  ) u_bist (
    .core_clk          (core_clk),
    .core_rst_n        (rst_n),
    .start             (bist_start_pulse),
    .done              (bist_done),
    .fail              (bist_fail),
    .bist_active       (bist_active),
    .bist_chip_enable  (bist_chip_enable),
    .bist_write_enable (bist_write_enable),
    .bist_address      (bist_address),
    .bist_write_value  (bist_write_value),
    .bist_check        (bist_check),
    .bist_expect_value (bist_expect_value),
    .bist_clear        (bist_clear),
    .collar_fail       (collar_fail)
  );

endmodule
