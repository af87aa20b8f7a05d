// ============================================================================
// dbc_tile_rows.sv : row memory, detection loads and lane row reads
// ============================================================================

module dbc_tile_rows #(
  parameter int LANES = 2
) (
  input  logic             core_clk,
  input  logic             core_rst_n,

  input  logic             load_valid,
  input  logic [7:0]       load_address,
  input  logic [63:0]      load_data,

  input  logic             preload_start,
  input  logic [LANES-1:0] row_switch,
  input  logic [8:0]       tile_rows,

  output logic [LANES-1:0] holding_load,
  output logic [63:0]      holding_data,

  input  logic             bist_active,
  input  logic             bist_chip_enable,
  input  logic             bist_write_enable,
  input  logic [7:0]       bist_address,
  input  logic             bist_write_value,
  input  logic             bist_check,
  input  logic             bist_expect_value,
  input  logic             bist_clear,
  output logic             bist_fail
);

  localparam int LANE_BITS = $clog2(LANES);

  // ==========================================================================
  // Read schedule
  // ==========================================================================

  // Rows are read in order, so row r always goes to lane r mod LANES. The
  // preload fills every lane's holding register for the first pass, and each
  // lane asks for its next row when the first column of a pass reaches it.
  logic [8:0] read_count;
  logic       preload_active;
  logic       read_request;
  logic       read_allowed;
  logic       read_enable;
  logic       preload_last;

  assign read_request = preload_active | (|row_switch);
  assign read_allowed = read_count < tile_rows;
  assign read_enable  = read_request & read_allowed;
  assign preload_last = read_count[LANE_BITS-1:0] == LANE_BITS'(LANES - 1);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      read_count     <= '0;
      preload_active <= 1'b0;
    end else if (preload_start) begin
      read_count     <= '0;
      preload_active <= 1'b1;
    end else begin
      if (read_enable) begin
        read_count <= read_count + 1'b1;
      end

      if (!read_allowed || (read_enable && preload_last)) begin
        preload_active <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Row memory
  // ==========================================================================

  // Loads happen only between frames and reads only during the matrix.
  logic       sram_chip_enable;
  logic [7:0] sram_address;

  assign sram_chip_enable = load_valid | read_enable;
  assign sram_address     = load_valid ? load_address : read_count[7:0];

  dbc_sram_collar #(
    .WIDTH (64)
  ) u_collar (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .func_chip_enable  (sram_chip_enable),
    .func_write_enable (load_valid),
    .func_address      (sram_address),
    .func_write_data   (load_data),
    .func_read_data    (holding_data),
    .bist_active       (bist_active),
    .bist_chip_enable  (bist_chip_enable),
    .bist_write_enable (bist_write_enable),
    .bist_address      (bist_address),
    .bist_write_value  (bist_write_value),
    .bist_check        (bist_check),
    .bist_expect_value (bist_expect_value),
    .bist_clear        (bist_clear),
    .bist_fail         (bist_fail)
  );

  // ==========================================================================
  // Lane steering
  // ==========================================================================

  // A row sampled at the end of cycle c is in the collar register in cycle
  // c + 2, and its lane loads it at the end of that cycle.
  logic                 access_valid;
  logic [LANE_BITS-1:0] access_lane;
  logic                 result_valid;
  logic [LANE_BITS-1:0] result_lane;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      access_valid <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      access_valid <= read_enable;
      result_valid <= access_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    access_lane <= read_count[LANE_BITS-1:0];
    result_lane <= access_lane;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_load
    assign holding_load[lane] = result_valid & (result_lane == LANE_BITS'(lane));
  end

endmodule
