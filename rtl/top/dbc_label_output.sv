// ============================================================================
// dbc_label_output.sv : label FIFO, label stream and credit return
// ============================================================================

module dbc_label_output #(
  parameter int DEPTH = 8
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        port_enable,
  input  logic        frame_begin,

  input  logic        label_valid,
  input  logic [15:0] label_value,
  input  logic [9:0]  label_index,
  input  logic        label_last,
  output logic        label_credit,

  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready,

  output logic        label_presented,
  output logic        label_last_accepted,
  output logic [15:0] label_max
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  // ==========================================================================
  // Input register
  // ==========================================================================

  logic        arrival_valid;
  logic        arrival_last;
  logic [9:0]  arrival_index;
  logic [15:0] arrival_value;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      arrival_valid <= 1'b0;
    end else begin
      arrival_valid <= label_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    arrival_last  <= label_last;
    arrival_index <= label_index;
    arrival_value <= label_value;
  end

  // Largest label of the frame, which is its cluster count
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      label_max <= 16'd0;
    end else if (frame_begin) begin
      label_max <= 16'd0;
    end else if (arrival_valid & (arrival_value > label_max)) begin
      label_max <= arrival_value;
    end
  end

  // ==========================================================================
  // FIFO
  // ==========================================================================

  // The propagation partition sends a label only against a credit, and it
  // holds DEPTH credits, so a write never finds the FIFO full.
  logic [26:0]               entries [DEPTH];
  logic [POINTER_BITS-1:0]   write_pointer;
  logic [POINTER_BITS-1:0]   read_pointer;
  logic [POINTER_BITS:0]     fill;
  logic                      fifo_empty;
  logic                      output_valid;
  logic                      output_last;
  logic [9:0]                output_index;
  logic [15:0]               output_value;
  logic                      accept;
  logic                      output_load;

  assign fifo_empty  = fill == '0;
  assign accept      = m_axis_tvalid & m_axis_tready;
  assign output_load = ~fifo_empty & (~output_valid | accept);

  always_ff @(posedge core_clk) begin
    if (arrival_valid) begin
      entries[write_pointer] <= {arrival_last, arrival_index, arrival_value};
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      fill          <= '0;
    end else begin
      if (arrival_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end

      if (output_load) begin
        read_pointer <= read_pointer + 1'b1;
      end

      fill <= fill + (POINTER_BITS + 1)'(arrival_valid) - (POINTER_BITS + 1)'(output_load);
    end
  end

  // ==========================================================================
  // Output register
  // ==========================================================================

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      output_valid <= 1'b0;
    end else if (output_load) begin
      output_valid <= 1'b1;
    end else if (accept) begin
      output_valid <= 1'b0;
    end
  end

  // Only the last flag is reset, so that m_axis_tlast is known from reset on.
  logic [26:0] head;

  assign head = entries[read_pointer];

  always_ff @(posedge core_clk) begin
    if (output_load) begin
      output_index <= head[25:16];
      output_value <= head[15:0];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      output_last <= 1'b0;
    end else if (output_load) begin
      output_last <= head[26];
    end
  end

  assign m_axis_tvalid = output_valid & port_enable;
  assign m_axis_tdata  = {6'd0, output_index, output_value};
  assign m_axis_tlast  = output_last;

  // ==========================================================================
  // Credit and frame events
  // ==========================================================================

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      label_credit        <= 1'b0;
      label_last_accepted <= 1'b0;
    end else begin
      label_credit        <= accept;
      label_last_accepted <= accept & output_last;
    end
  end

  assign label_presented = output_valid;

endmodule
