// ============================================================================
// dbc_bist_sequencer.sv : March C- sequencer for a group of collars
// ============================================================================

module dbc_bist_sequencer #(
  parameter int MACROS = 1
) (
  input  logic              core_clk,
  input  logic              core_rst_n,

  input  logic              start,
  output logic              done,
  output logic [MACROS-1:0] fail,

  output logic              bist_active,
  output logic              bist_chip_enable,
  output logic              bist_write_enable,
  output logic [7:0]        bist_address,
  output logic              bist_write_value,
  output logic              bist_check,
  output logic              bist_expect_value,
  output logic              bist_clear,
  input  logic [MACROS-1:0] collar_fail
);

  // ==========================================================================
  // March state
  // ==========================================================================

  // Elements 0 to 5: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  logic       running;
  logic [2:0] element;
  logic [7:0] address;
  logic       phase;

  // Current operation
  logic op_read;
  logic op_value;
  logic op_last_of_word;
  logic descending;
  logic last_address;
  logic last_of_element;
  logic last_of_run;

  assign op_read         = (element != 3'd0) & ~phase;
  assign op_value        = op_read ? (element == 3'd2 || element == 3'd4) : (element == 3'd1 || element == 3'd3);
  assign op_last_of_word = (element == 3'd0) | (element == 3'd5) | phase;
  assign descending      = (element == 3'd3) | (element == 3'd4);
  assign last_address    = descending ? (address == 8'd0) : (address == 8'd255);
  assign last_of_element = op_last_of_word & last_address;
  assign last_of_run     = last_of_element & (element == 3'd5);

  // Next element start
  logic [2:0] next_element;
  logic [7:0] next_first_address;

  assign next_element       = element + 3'd1;
  assign next_first_address = (next_element == 3'd3 || next_element == 3'd4) ? 8'd255 : 8'd0;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      running <= 1'b0;
      element <= 3'd0;
      address <= 8'd0;
      phase   <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
      element <= 3'd0;
      address <= 8'd0;
      phase   <= 1'b0;
    end else if (running) begin
      if (last_of_run) begin
        running <= 1'b0;
      end

      if (last_of_element) begin
        element <= next_element;
        address <= next_first_address;
        phase   <= 1'b0;
      end else if (op_last_of_word) begin
        address <= descending ? address - 8'd1 : address + 8'd1;
        phase   <= 1'b0;
      end else begin
        phase <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Collar drive
  // ==========================================================================

  logic last_presented;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      bist_chip_enable  <= 1'b0;
      bist_write_enable <= 1'b0;
      bist_address      <= 8'd0;
      bist_write_value  <= 1'b0;
      bist_clear        <= 1'b0;
      last_presented    <= 1'b0;
    end else begin
      bist_chip_enable  <= running & ~start;
      bist_write_enable <= running & ~start & ~op_read;
      bist_address      <= address;
      bist_write_value  <= op_value;
      bist_clear        <= start;
      last_presented    <= running & ~start & last_of_run;
    end
  end

  // ==========================================================================
  // Compare timing
  // ==========================================================================

  // A read presented in cycle c reaches the collar's read register at the
  // end of cycle c+1, so the check is asserted in cycle c+2.
  logic read_delayed;
  logic expect_delayed;
  logic last_delayed;
  logic last_check;
  logic last_settled;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      read_delayed      <= 1'b0;
      expect_delayed    <= 1'b0;
      bist_check        <= 1'b0;
      bist_expect_value <= 1'b0;
      last_delayed      <= 1'b0;
      last_check        <= 1'b0;
      last_settled      <= 1'b0;
    end else begin
      read_delayed      <= bist_chip_enable & ~bist_write_enable & ~start;
      expect_delayed    <= bist_write_value;
      bist_check        <= read_delayed & ~start;
      bist_expect_value <= expect_delayed;
      last_delayed      <= last_presented & ~start;
      last_check        <= last_delayed & ~start;
      last_settled      <= last_check & ~start;
    end
  end

  // ==========================================================================
  // Status
  // ==========================================================================

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      bist_active <= 1'b0;
      done        <= 1'b0;
      fail        <= '0;
    end else if (start) begin
      bist_active <= 1'b1;
      done        <= 1'b0;
      fail        <= '0;
    end else if (last_settled) begin
      bist_active <= 1'b0;
      done        <= 1'b1;
      fail        <= collar_fail;
    end
  end

endmodule
