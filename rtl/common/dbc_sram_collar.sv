// ============================================================================
// dbc_sram_collar.sv : SRAM with BIST mux, read register and compare
// ============================================================================

module dbc_sram_collar #(
  parameter int WIDTH = 128
) (
  input  logic             core_clk,
  input  logic             core_rst_n,

  input  logic             func_chip_enable,
  input  logic             func_write_enable,
  input  logic [7:0]       func_address,
  input  logic [WIDTH-1:0] func_write_data,
  output logic [WIDTH-1:0] func_read_data,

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

  // ==========================================================================
  // Port mux
  // ==========================================================================

  logic             sram_chip_enable;
  logic             sram_write_enable;
  logic [7:0]       sram_address;
  logic [WIDTH-1:0] sram_write_data;
  logic [WIDTH-1:0] sram_read_data;

  assign sram_chip_enable  = bist_active ? bist_chip_enable : func_chip_enable;
  assign sram_write_enable = bist_active ? bist_write_enable : func_write_enable;
  assign sram_address      = bist_active ? bist_address : func_address;
  assign sram_write_data   = bist_active ? {WIDTH{bist_write_value}} : func_write_data;

  // ==========================================================================
  // Macro
  // ==========================================================================

  generate
    if (WIDTH == 128) begin : g_wide
      dbc_sram_256x128 u_sram (
        .clk          (core_clk),
        .chip_enable  (sram_chip_enable),
        .write_enable (sram_write_enable),
        .address      (sram_address),
        .write_data   (sram_write_data),
        .read_data    (sram_read_data)
      );
    end else if (WIDTH == 64) begin : g_narrow
      dbc_sram_256x64 u_sram (
        .clk          (core_clk),
        .chip_enable  (sram_chip_enable),
        .write_enable (sram_write_enable),
        .address      (sram_address),
        .write_data   (sram_write_data),
        .read_data    (sram_read_data)
      );
    end else begin : g_bad_width
      // Fails elaboration for a width that has no macro.
      dbc_sram_collar_width_not_supported u_error ();
    end
  endgenerate

  // ==========================================================================
  // Read register
  // ==========================================================================

  // The macro output is undefined after a cycle without a read, so the
  // register loads only in the cycle after a read and holds otherwise.
  logic read_pending;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= sram_chip_enable & ~sram_write_enable;
    end
  end

  always_ff @(posedge core_clk) begin
    if (read_pending) begin
      func_read_data <= sram_read_data;
    end
  end

  // ==========================================================================
  // BIST compare
  // ==========================================================================

  logic mismatch;

  assign mismatch = func_read_data != {WIDTH{bist_expect_value}};

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      bist_fail <= 1'b0;
    end else if (bist_clear) begin
      bist_fail <= 1'b0;
    end else if (bist_check & mismatch) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
