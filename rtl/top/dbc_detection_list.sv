// ============================================================================
// dbc_detection_list.sv : four collared detection SRAMs and their BIST
// ============================================================================

module dbc_detection_list (
  input  logic             core_clk,
  input  logic             core_rst_n,

  input  logic             load_valid,
  input  logic [9:0]       load_index,
  input  logic [63:0]      load_data,

  input  logic [3:0]       read_enable,
  input  logic [7:0]       read_address,
  output logic [3:0][63:0] read_data,

  input  logic             bist_start_low,
  input  logic             bist_start_high,
  output logic             bist_done_low,
  output logic             bist_done_high,
  output logic [3:0]       bist_fail
);

  // ==========================================================================
  // BIST sequencers
  // ==========================================================================

  // Lists 0 and 1 are tested in session 0 and lists 2 and 3 in session 1,
  // so each pair has its own sequencer.
  logic [1:0]       bist_active;
  logic [1:0]       bist_chip_enable;
  logic [1:0]       bist_write_enable;
  logic [1:0][7:0]  bist_address;
  logic [1:0]       bist_write_value;
  logic [1:0]       bist_check;
  logic [1:0]       bist_expect_value;
  logic [1:0]       bist_clear;
  logic [1:0]       bist_start;
  logic [1:0]       bist_done;
  logic [1:0][1:0]  bist_result;
  logic [3:0]       collar_fail;

  assign bist_start     = {bist_start_high, bist_start_low};
  assign bist_done_low  = bist_done[0];
  assign bist_done_high = bist_done[1];
  assign bist_fail      = {bist_result[1], bist_result[0]};

  for (genvar pair = 0; pair < 2; pair++) begin : g_sequencer
    dbc_bist_sequencer #(
      .MACROS (2)
    ) u_sequencer (
      .core_clk          (core_clk),
      .core_rst_n        (core_rst_n),
      .start             (bist_start[pair]),
      .done              (bist_done[pair]),
      .fail              (bist_result[pair]),
      .bist_active       (bist_active[pair]),
      .bist_chip_enable  (bist_chip_enable[pair]),
      .bist_write_enable (bist_write_enable[pair]),
      .bist_address      (bist_address[pair]),
      .bist_write_value  (bist_write_value[pair]),
      .bist_check        (bist_check[pair]),
      .bist_expect_value (bist_expect_value[pair]),
      .bist_clear        (bist_clear[pair]),
      .collar_fail       (collar_fail[2*pair +: 2])
    );
  end

  // ==========================================================================
  // Collared macros
  // ==========================================================================

  // Detection i is word i mod 256 of list i/256. Loading and the column
  // reads never overlap, so one address mux serves both.
  for (genvar list = 0; list < 4; list++) begin : g_list
    logic       write_select;
    logic       chip_enable;
    logic [7:0] address;

    assign write_select = load_valid & (load_index[9:8] == 2'(list));
    assign chip_enable  = write_select | read_enable[list];
    assign address      = write_select ? load_index[7:0] : read_address;

    dbc_sram_collar #(
      .WIDTH (64)
    ) u_collar (
      .core_clk          (core_clk),
      .core_rst_n        (core_rst_n),
      .func_chip_enable  (chip_enable),
      .func_write_enable (write_select),
      .func_address      (address),
      .func_write_data   (load_data),
      .func_read_data    (read_data[list]),
      .bist_active       (bist_active[list / 2]),
      .bist_chip_enable  (bist_chip_enable[list / 2]),
      .bist_write_enable (bist_write_enable[list / 2]),
      .bist_address      (bist_address[list / 2]),
      .bist_write_value  (bist_write_value[list / 2]),
      .bist_check        (bist_check[list / 2]),
      .bist_expect_value (bist_expect_value[list / 2]),
      .bist_clear        (bist_clear[list / 2]),
      .bist_fail         (collar_fail[list])
    );
  end

endmodule
