// ============================================================================
// dbc_tile_lane.sv : one systolic distance lane
// ============================================================================

module dbc_tile_lane #(
  parameter int LANES = 4,
  parameter int LANE  = 0
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic         lane_enable,

  input  logic         frame_start,
  input  logic [25:0]  epsilon,
  input  logic [31:0]  weights,
  input  logic [10:0]  min_neighbors,
  input  logic [10:0]  min_neighbors_less_one,
  input  logic [8:0]   tile_rows,

  input  logic         column_in_valid,
  input  logic         column_in_first,
  input  logic         column_in_last,
  input  logic [9:0]   column_in_index,
  input  logic [63:0]  column_in_data,

  output logic         column_valid,
  output logic         column_first,
  output logic         column_last,
  output logic [9:0]   column_index,
  output logic [63:0]  column_data,

  input  logic         holding_load,
  input  logic [63:0]  holding_data,

  output logic         write_valid,
  output logic [2:0]   write_slice,
  output logic [7:0]   write_row,
  output logic [127:0] write_word,

  output logic         flag_write,
  output logic [7:0]   flag_row,
  output logic         flag_value,

  output logic         busy
);

  localparam int LANE_BITS = $clog2(LANES);
  localparam int PASS_BITS = 8 - LANE_BITS;

  // ==========================================================================
  // Carry-save arithmetic
  // ==========================================================================

  // The products and the distance sum are reduced by explicit carry-save
  // trees, so that only one carry-propagate adder ends each stage.
  function automatic logic [1:0][27:0] carry_save(input logic [27:0] first, input logic [27:0] second, input logic [27:0] third);
    logic [27:0] majority;
    majority      = (first & second) | (first & third) | (second & third);
    carry_save[0] = first ^ second ^ third;
    carry_save[1] = {majority[26:0], 1'b0};
  endfunction

  // Eight rows to two in four levels
  function automatic logic [1:0][27:0] reduce_eight(input logic [7:0][27:0] rows);
    logic [1:0][27:0] level_a;
    logic [1:0][27:0] level_b;
    logic [1:0][27:0] level_c;
    logic [1:0][27:0] level_d;
    logic [1:0][27:0] level_e;
    level_a      = carry_save(rows[0], rows[1], rows[2]);
    level_b      = carry_save(rows[3], rows[4], rows[5]);
    level_c      = carry_save(level_a[0], level_a[1], level_b[0]);
    level_d      = carry_save(level_b[1], rows[6], rows[7]);
    level_e      = carry_save(level_c[0], level_c[1], level_d[0]);
    reduce_eight = carry_save(level_e[0], level_e[1], level_d[1]);
  endfunction

  // Square of a byte: the diagonal terms in one row and each cross term
  // a[i] a[j] (i < j) once at double weight
  function automatic logic [15:0] square(input logic [7:0] value);
    logic [7:0][27:0] rows;
    logic [1:0][27:0] reduced;
    rows = '0;
    for (int i = 0; i < 8; i++) begin
      rows[0][2*i] = value[i];
      for (int j = i + 1; j < 8; j++) begin
        rows[i+1][i+j+1] = value[i] & value[j];
      end
    end
    reduced = reduce_eight(rows);
    square  = 16'(reduced[0] + reduced[1]);
  endfunction

  // Weight times square, one row for each weight bit
  function automatic logic [23:0] weigh(input logic [7:0] weight, input logic [15:0] value);
    logic [7:0][27:0] rows;
    logic [1:0][27:0] reduced;
    for (int i = 0; i < 8; i++) begin
      rows[i] = weight[i] ? 28'(value) << i : 28'd0;
    end
    reduced = reduce_eight(rows);
    weigh   = 24'(reduced[0] + reduced[1]);
  endfunction

  // ==========================================================================
  // Clock gates
  // ==========================================================================

  logic lane_clk;
  logic holding_clk;
  logic current_clk;
  logic row_switch;

  assign row_switch = column_in_valid & column_in_first;

  dbc_clock_gate u_lane_gate (
    .clk         (core_clk),
    .enable      (lane_enable),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  dbc_clock_gate u_holding_gate (
    .clk         (core_clk),
    .enable      (holding_load),
    .test_enable (scan_en),
    .gated_clk   (holding_clk)
  );

  dbc_clock_gate u_current_gate (
    .clk         (core_clk),
    .enable      (row_switch),
    .test_enable (scan_en),
    .gated_clk   (current_clk)
  );

  // ==========================================================================
  // Rows
  // ==========================================================================

  // The next pass's row waits in the holding register and moves to the
  // current register together with the first column of that pass.
  logic [63:0] holding_row;
  logic [63:0] current_row;

  always_ff @(posedge holding_clk) begin
    holding_row <= holding_data;
  end

  always_ff @(posedge current_clk) begin
    current_row <= holding_row;
  end

  // ==========================================================================
  // Column register
  // ==========================================================================

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      column_valid <= 1'b0;
      column_first <= 1'b0;
      column_last  <= 1'b0;
    end else begin
      column_valid <= column_in_valid;
      column_first <= column_in_first;
      column_last  <= column_in_last;
    end
  end

  always_ff @(posedge lane_clk) begin
    column_index <= column_in_index;
    column_data  <= column_in_data;
  end

  // ==========================================================================
  // Stage 1: saturated axis differences
  // ==========================================================================

  logic [7:0] saturated_next [4];

  for (genvar axis = 0; axis < 4; axis++) begin : g_difference
    logic [15:0] row_value;
    logic [15:0] column_value;
    logic [16:0] forward;
    logic [7:0]  backward;
    logic        negative;
    logic        beyond_byte;

    assign row_value    = current_row[16*axis +: 16];
    assign column_value = column_data[16*axis +: 16];

    // Only the low byte of the reverse difference is needed, because a
    // magnitude above 255 saturates.
    assign forward  = {row_value[15], row_value} - {column_value[15], column_value};
    assign backward = column_value[7:0] - row_value[7:0];
    assign negative = forward[16];

    // A negative difference is -255 or above exactly when its upper bits are
    // all ones and its low byte is not zero.
    assign beyond_byte = negative ? (forward[15:8] != 8'hFF) | (forward[7:0] == 8'h00) : (forward[15:8] != 8'h00);

    assign saturated_next[axis] = beyond_byte ? 8'hFF : (negative ? backward : forward[7:0]);
  end

  logic       stage1_valid;
  logic       stage1_first;
  logic       stage1_last;
  logic [9:0] stage1_index;
  logic [7:0] stage1_saturated [4];

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      stage1_valid <= 1'b0;
      stage1_first <= 1'b0;
      stage1_last  <= 1'b0;
    end else begin
      stage1_valid <= column_valid;
      stage1_first <= column_first;
      stage1_last  <= column_last;
    end
  end

  always_ff @(posedge lane_clk) begin
    stage1_index     <= column_index;
    stage1_saturated <= saturated_next;
  end

  // ==========================================================================
  // Stage 2: squares
  // ==========================================================================

  logic       stage2_valid;
  logic       stage2_first;
  logic       stage2_last;
  logic [9:0] stage2_index;
  logic [15:0] stage2_square [4];

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      stage2_valid <= 1'b0;
      stage2_first <= 1'b0;
      stage2_last  <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
      stage2_first <= stage1_first;
      stage2_last  <= stage1_last;
    end
  end

  always_ff @(posedge lane_clk) begin
    stage2_index <= stage1_index;
    for (int axis = 0; axis < 4; axis++) begin
      stage2_square[axis] <= square(stage1_saturated[axis]);
    end
  end

  // ==========================================================================
  // Stage 3: weighted squares
  // ==========================================================================

  logic        stage3_valid;
  logic        stage3_first;
  logic        stage3_last;
  logic [9:0]  stage3_index;
  logic [23:0] stage3_product [4];

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      stage3_valid <= 1'b0;
      stage3_first <= 1'b0;
      stage3_last  <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid;
      stage3_first <= stage2_first;
      stage3_last  <= stage2_last;
    end
  end

  always_ff @(posedge lane_clk) begin
    stage3_index <= stage2_index;
    for (int axis = 0; axis < 4; axis++) begin
      stage3_product[axis] <= weigh(weights[8*axis +: 8], stage2_square[axis]);
    end
  end

  // ==========================================================================
  // Stage 4: distance against epsilon
  // ==========================================================================

  // The sum of the four products less EPSILON less one is negative exactly
  // when the distance is within EPSILON. Adding the inverted EPSILON as a
  // fifth row leaves one adder, of which only the sign is used.
  logic [1:0][27:0] sum_first;
  logic [1:0][27:0] sum_second;
  logic [1:0][27:0] sum_third;
  logic [27:0]      margin;

  assign sum_first  = carry_save(28'(stage3_product[0]), 28'(stage3_product[1]), 28'(stage3_product[2]));
  assign sum_second = carry_save(28'(stage3_product[3]), ~28'(epsilon), sum_first[0]);
  assign sum_third  = carry_save(sum_first[1], sum_second[0], sum_second[1]);
  assign margin     = sum_third[0] + sum_third[1];

  logic       stage4_valid;
  logic       stage4_first;
  logic       stage4_last;
  logic [9:0] stage4_index;
  logic       stage4_adjacent;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      stage4_valid <= 1'b0;
      stage4_first <= 1'b0;
      stage4_last  <= 1'b0;
    end else begin
      stage4_valid <= stage3_valid;
      stage4_first <= stage3_first;
      stage4_last  <= stage3_last;
    end
  end

  always_ff @(posedge lane_clk) begin
    stage4_index    <= stage3_index;
    stage4_adjacent <= margin[27];
  end

  // ==========================================================================
  // Row of the pass at stage 4
  // ==========================================================================

  // The pass count moves when the first column of a pass enters stage 4, so
  // it names the row of the column that stage 4 holds.
  logic [PASS_BITS-1:0] tail_pass;
  logic [PASS_BITS-1:0] tail_pass_next;
  logic                 tail_valid;
  logic [7:0]           tail_row;
  logic [7:0]           tail_row_next;

  assign tail_pass_next = tail_pass + 1'b1;
  assign tail_row       = {tail_pass, LANE_BITS'(LANE)};
  assign tail_row_next  = {tail_pass_next, LANE_BITS'(LANE)};

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      tail_pass  <= '1;
      tail_valid <= 1'b0;
    end else if (frame_start) begin
      tail_pass  <= '1;
      tail_valid <= 1'b0;
    end else if (stage3_valid && stage3_first) begin
      tail_pass  <= tail_pass_next;
      tail_valid <= 9'(tail_row_next) < tile_rows;
    end
  end

  // ==========================================================================
  // Adjacency word
  // ==========================================================================

  // Column c lands in bit c mod 128. The first bit of a word clears the
  // others, so the last word of a pass is padded with zeros. A finished word
  // stays in the register for one cycle, in which it is written.
  logic [6:0]   position;
  logic [127:0] word_next;

  assign position = stage4_index[6:0];

  always_comb begin
    word_next           = (position == 7'd0) ? '0 : write_word;
    word_next[position] = stage4_adjacent;
  end

  always_ff @(posedge lane_clk) begin
    write_word <= word_next;
  end

  logic word_done;

  assign word_done = stage4_valid & tail_valid & ((position == 7'd127) | stage4_last);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= word_done;
    end
  end

  always_ff @(posedge lane_clk) begin
    write_slice <= stage4_index[9:7];
    write_row   <= tail_row;
  end

  // ==========================================================================
  // Neighbor count
  // ==========================================================================

  // The count includes the column at stage 4, so the core test compares the
  // count before it with both the threshold and the threshold less one.
  logic [10:0] neighbor_count;
  logic [10:0] count_base;

  assign count_base = stage4_first ? 11'd0 : neighbor_count;

  always_ff @(posedge lane_clk) begin
    neighbor_count <= count_base + 11'(stage4_adjacent);
  end

  assign flag_write = stage4_valid & stage4_last & tail_valid;
  assign flag_row   = tail_row;
  assign flag_value = (count_base >= min_neighbors) | (stage4_adjacent & (count_base == min_neighbors_less_one));

  // ==========================================================================
  // Activity
  // ==========================================================================

  assign busy = column_valid | stage1_valid | stage2_valid | stage3_valid | stage4_valid | write_valid;

endmodule
