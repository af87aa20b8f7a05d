// ============================================================================
// dbc_tile_slices.sv : adjacency slice memories and their write buses
// ============================================================================

module dbc_tile_slices #(
  parameter int LANES = 2
) (
  input  logic             core_clk,
  input  logic             core_rst_n,

  input  logic [LANES-1:0] write_valid,
  input  logic [2:0]       write_slice [LANES],
  input  logic [7:0]       write_row   [LANES],
  input  logic [127:0]     write_word  [LANES],

  input  logic             read_valid,
  input  logic [7:0]       read_address,
  output logic [1023:0]    read_data,

  input  logic             bist_active,
  input  logic             bist_chip_enable,
  input  logic             bist_write_enable,
  input  logic [7:0]       bist_address,
  input  logic             bist_write_value,
  input  logic             bist_check,
  input  logic             bist_expect_value,
  input  logic             bist_clear,
  output logic [7:0]       bist_fail
);

  // ==========================================================================
  // Write buses
  // ==========================================================================

  // Two lanes finish words in one cycle only for the last two words of a
  // pass, which go to neighbouring slices. One bus for even slices and one
  // for odd slices therefore never carries two words at once.
  logic [127:0] bus_word [2];
  logic [7:0]   bus_row  [2];

  for (genvar parity = 0; parity < 2; parity++) begin : g_bus
    logic [LANES-1:0] select;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_select
      assign select[lane] = write_valid[lane] & (write_slice[lane][0] == 1'(parity));
    end

    always_comb begin
      bus_word[parity] = '0;
      bus_row[parity]  = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        bus_word[parity] = bus_word[parity] | (write_word[lane] & {128{select[lane]}});
        bus_row[parity]  = bus_row[parity] | (write_row[lane] & {8{select[lane]}});
      end
    end
  end

  // ==========================================================================
  // Slice memories
  // ==========================================================================

  // Writes come only from the matrix and reads only from the expansion, so
  // the two never meet on one macro.
  for (genvar slice = 0; slice < 8; slice++) begin : g_slice
    logic       slice_write;
    logic [7:0] slice_address;

    always_comb begin
      slice_write = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        slice_write = slice_write | (write_valid[lane] & (write_slice[lane] == 3'(slice)));
      end
    end

    assign slice_address = slice_write ? bus_row[slice % 2] : read_address;

    dbc_sram_collar #(
      .WIDTH (128)
    ) u_collar (
      .core_clk          (core_clk),
      .core_rst_n        (core_rst_n),
      .func_chip_enable  (slice_write | read_valid),
      .func_write_enable (slice_write),
      .func_address      (slice_address),
      .func_write_data   (bus_word[slice % 2]),
      .func_read_data    (read_data[128*slice +: 128]),
      .bist_active       (bist_active),
      .bist_chip_enable  (bist_chip_enable),
      .bist_write_enable (bist_write_enable),
      .bist_address      (bist_address),
      .bist_write_value  (bist_write_value),
      .bist_check        (bist_check),
      .bist_expect_value (bist_expect_value),
      .bist_clear        (bist_clear),
      .bist_fail         (bist_fail[slice])
    );
  end

endmodule
