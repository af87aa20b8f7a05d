// ============================================================================
// dbc_matrix_sequencer.sv : START, column passes and FINISH for the tiles
// ============================================================================

module dbc_matrix_sequencer #(
  parameter int LANES     = 2,
  parameter int START_GAP = 12
) (
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic        matrix_go,
  input  logic [10:0] frame_count,

  output logic [3:0]  read_enable,
  output logic [7:0]  read_address,

  output logic        column_valid,
  output logic [1:0]  column_op,
  output logic        column_first,
  output logic        column_last,
  output logic [9:0]  column_index,
  output logic        column_final
);

  localparam logic [1:0] OP_START  = 2'd1;
  localparam logic [1:0] OP_COLUMN = 2'd2;
  localparam logic [1:0] OP_FINISH = 2'd3;
  localparam int         LANE_BITS = $clog2(LANES);

  // ==========================================================================
  // Pass count
  // ==========================================================================

  // Tile 0 holds the most rows, so it sets the number of passes.
  logic [8:0] tile_rows;
  logic [8:0] passes_rounded;
  logic [8:0] passes;

  assign tile_rows      = (frame_count > 11'd256) ? 9'd256 : frame_count[8:0];
  assign passes_rounded = tile_rows + 9'(LANES - 1);

  always_ff @(posedge core_clk) begin
    if (matrix_go) begin
      passes <= passes_rounded >> LANE_BITS;
    end
  end

  // ==========================================================================
  // Slot generator
  // ==========================================================================

  typedef enum logic [1:0] {
    SEQ_IDLE   = 2'd0,
    SEQ_GAP    = 2'd1,
    SEQ_COLUMN = 2'd2,
    SEQ_FINISH = 2'd3
  } sequence_state_t;

  sequence_state_t state;
  logic [3:0]      gap_count;
  logic [9:0]      column;
  logic [8:0]      pass;
  logic            last_column;
  logic            last_pass;

  assign last_column = {1'b0, column} == frame_count - 11'd1;
  assign last_pass   = pass == passes - 9'd1;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      state     <= SEQ_IDLE;
      gap_count <= 4'd0;
      column    <= 10'd0;
      pass      <= 9'd0;
    end else begin
      case (state)
        SEQ_IDLE: begin
          if (matrix_go) begin
            state     <= SEQ_GAP;
            gap_count <= 4'd0;
            column    <= 10'd0;
            pass      <= 9'd0;
          end
        end
        SEQ_GAP: begin
          gap_count <= gap_count + 4'd1;
          if (gap_count == 4'(START_GAP - 2)) begin
            state <= SEQ_COLUMN;
          end
        end
        SEQ_COLUMN: begin
          if (last_column) begin
            column <= 10'd0;
            pass   <= pass + 9'd1;
            if (last_pass) begin
              state <= SEQ_FINISH;
            end
          end else begin
            column <= column + 10'd1;
          end
        end
        default: begin
          state <= SEQ_IDLE;
        end
      endcase
    end
  end

  // ==========================================================================
  // Slot register
  // ==========================================================================

  logic       slot_valid;
  logic [1:0] slot_op;
  logic       slot_first;
  logic       slot_last;
  logic [9:0] slot_index;
  logic       slot_final;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      slot_valid   <= 1'b0;
      read_enable  <= 4'd0;
    end else begin
      slot_valid   <= (state == SEQ_IDLE & matrix_go) | (state == SEQ_COLUMN) | (state == SEQ_FINISH);
      read_enable  <= (state == SEQ_COLUMN) ? 4'b0001 << column[9:8] : 4'd0;
    end
  end

  always_ff @(posedge core_clk) begin
    case (state)
      SEQ_COLUMN: slot_op <= OP_COLUMN;
      SEQ_FINISH: slot_op <= OP_FINISH;
      default:    slot_op <= OP_START;
    endcase
    slot_first   <= (state == SEQ_COLUMN) & (column == 10'd0);
    slot_last    <= (state == SEQ_COLUMN) & last_column;
    slot_index   <= column;
    slot_final   <= (state == SEQ_COLUMN) & last_column & last_pass;
    read_address <= column[7:0];
  end

  // ==========================================================================
  // Read alignment
  // ==========================================================================

  // Two stages match the collar: the macro samples the address at the end
  // of the slot cycle and the read register holds the word one cycle later.
  logic       delay_valid;
  logic [1:0] delay_op;
  logic       delay_first;
  logic       delay_last;
  logic [9:0] delay_index;
  logic       delay_final;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      delay_valid  <= 1'b0;
      column_valid <= 1'b0;
    end else begin
      delay_valid  <= slot_valid;
      column_valid <= delay_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    delay_op     <= slot_op;
    delay_first  <= slot_first;
    delay_last   <= slot_last;
    delay_index  <= slot_index;
    delay_final  <= slot_final;
    column_op    <= delay_op;
    column_first <= delay_first;
    column_last  <= delay_last;
    column_index <= delay_index;
    column_final <= delay_final;
  end

endmodule
