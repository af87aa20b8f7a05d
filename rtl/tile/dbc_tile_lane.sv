// ============================================================================
// dbc_tile_lane.sv : one systolic distance lane
// ============================================================================

module dbc_tile_lane #(
  parameter int LANES = 2,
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
  // trees, so that at most one carry-propagate adder sits in a stage.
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

  // Weight times square as two rows, one partial product for each weight bit
  function automatic logic [1:0][27:0] weigh(input logic [7:0] weight, input logic [15:0] value);
    logic [7:0][27:0] rows;
    for (int i = 0; i < 8; i++) begin
      rows[i] = weight[i] ? 28'(value) << i : 28'd0;
    end
    weigh = reduce_eight(rows);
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

  // The difference is split at the byte: the high bytes and the low bytes
  // are subtracted side by side, so no carry runs over all 16 bits. The
  // magnitude fits in a byte only when the high bytes differ by at most one
  // in the direction that the low-byte borrow makes up.
  for (genvar axis = 0; axis < 4; axis++) begin : g_difference
    logic [15:0] row_value;
    logic [15:0] column_value;
    logic [8:0]  high;
    logic [8:0]  low_forward;
    logic [7:0]  low_backward;
    logic        borrow;
    logic        high_zero;
    logic        high_one;
    logic        high_minus_one;
    logic        use_forward;
    logic        use_backward;

    assign row_value    = current_row[16*axis +: 16];
    assign column_value = column_data[16*axis +: 16];

    assign high         = {row_value[15], row_value[15:8]} - {column_value[15], column_value[15:8]};
    assign low_forward  = {1'b0, row_value[7:0]} - {1'b0, column_value[7:0]};
    assign low_backward = column_value[7:0] - row_value[7:0];
    assign borrow       = low_forward[8];

    assign high_zero      = high == 9'h000;
    assign high_one       = high == 9'h001;
    assign high_minus_one = high == 9'h1FF;

    assign use_forward  = (high_zero & ~borrow) | (high_one & borrow);
    assign use_backward = (high_zero & borrow) | (high_minus_one & ~borrow & (low_forward[7:0] != 8'h00));

    always_comb begin
      if (use_forward) begin
        saturated_next[axis] = low_forward[7:0];
      end else if (use_backward) begin
        saturated_next[axis] = low_backward;
      end else begin
        saturated_next[axis] = 8'hFF;
      end
    end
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
  // Stage 3: weighted squares in carry-save form
  // ==========================================================================

  // Each product is kept as two rows and never resolved on its own. Both
  // rows are exact and their sum is below 2**24, so each fits in 24 bits.
  logic        stage3_valid;
  logic        stage3_first;
  logic        stage3_last;
  logic [9:0]  stage3_index;
  logic [23:0] stage3_rows [8];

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

  logic [1:0][27:0] product_rows [4];

  for (genvar axis = 0; axis < 4; axis++) begin : g_product
    assign product_rows[axis] = weigh(weights[8*axis +: 8], stage2_square[axis]);
  end

  always_ff @(posedge lane_clk) begin
    stage3_index <= stage2_index;
    for (int axis = 0; axis < 4; axis++) begin
      stage3_rows[2*axis]     <= product_rows[axis][0][23:0];
      stage3_rows[2*axis + 1] <= product_rows[axis][1][23:0];
    end
  end

  // ==========================================================================
  // Stage 4: distance less EPSILON in carry-save form
  // ==========================================================================

  // The sum of the products less EPSILON less one is negative exactly when
  // the distance is within EPSILON, so the inverted EPSILON joins the eight
  // product rows. The rows wrap at 28 bits, which holds the sign.
  logic [1:0][27:0] sum_a;
  logic [1:0][27:0] sum_b;
  logic [1:0][27:0] sum_c;
  logic [1:0][27:0] sum_d;
  logic [1:0][27:0] sum_e;
  logic [1:0][27:0] sum_f;
  logic [1:0][27:0] sum_g;

  assign sum_a = carry_save(28'(stage3_rows[0]), 28'(stage3_rows[1]), 28'(stage3_rows[2]));
  assign sum_b = carry_save(28'(stage3_rows[3]), 28'(stage3_rows[4]), 28'(stage3_rows[5]));
  assign sum_c = carry_save(28'(stage3_rows[6]), 28'(stage3_rows[7]), ~28'(epsilon));
  assign sum_d = carry_save(sum_a[0], sum_a[1], sum_b[0]);
  assign sum_e = carry_save(sum_b[1], sum_c[0], sum_c[1]);
  assign sum_f = carry_save(sum_d[0], sum_d[1], sum_e[0]);
  assign sum_g = carry_save(sum_f[0], sum_f[1], sum_e[1]);

  logic        stage4_valid;
  logic        stage4_first;
  logic        stage4_last;
  logic [9:0]  stage4_index;
  logic [27:0] stage4_rows [2];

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
    stage4_index   <= stage3_index;
    stage4_rows[0] <= sum_g[0];
    stage4_rows[1] <= sum_g[1];
  end

  // ==========================================================================
  // Stage 5: adjacency
  // ==========================================================================

  logic [27:0] margin;

  assign margin = stage4_rows[0] + stage4_rows[1];

  logic       stage5_valid;
  logic       stage5_first;
  logic       stage5_last;
  logic [9:0] stage5_index;
  logic       stage5_adjacent;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      stage5_valid <= 1'b0;
      stage5_first <= 1'b0;
      stage5_last  <= 1'b0;
    end else begin
      stage5_valid <= stage4_valid;
      stage5_first <= stage4_first;
      stage5_last  <= stage4_last;
    end
  end

  always_ff @(posedge lane_clk) begin
    stage5_index    <= stage4_index;
    stage5_adjacent <= margin[27];
  end

  // ==========================================================================
  // Row of the pass at stage 5
  // ==========================================================================

  // The pass count moves when the first column of a pass enters stage 5, so
  // it names the row of the column that stage 5 holds.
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
    end else if (stage4_valid && stage4_first) begin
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

  assign position = stage5_index[6:0];

  always_comb begin
    word_next           = (position == 7'd0) ? '0 : write_word;
    word_next[position] = stage5_adjacent;
  end

  always_ff @(posedge lane_clk) begin
    write_word <= word_next;
  end

  logic word_done;

  assign word_done = stage5_valid & tail_valid & ((position == 7'd127) | stage5_last);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= word_done;
    end
  end

  always_ff @(posedge lane_clk) begin
    write_slice <= stage5_index[9:7];
    write_row   <= tail_row;
  end

  // ==========================================================================
  // Neighbor count
  // ==========================================================================

  // The count includes the column at stage 5, so the core test compares the
  // count before it with both the threshold and the threshold less one.
  logic [10:0] neighbor_count;
  logic [10:0] count_base;

  assign count_base = stage5_first ? 11'd0 : neighbor_count;

  always_ff @(posedge lane_clk) begin
    neighbor_count <= count_base + 11'(stage5_adjacent);
  end

  // The core flag leaves the lane through a register, because the flag
  // register behind it decodes the row.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      flag_write <= 1'b0;
    end else begin
      flag_write <= stage5_valid & stage5_last & tail_valid;
    end
  end

  always_ff @(posedge lane_clk) begin
    flag_row   <= tail_row;
    flag_value <= (count_base >= min_neighbors) | (stage5_adjacent & (count_base == min_neighbors_less_one));
  end

  // ==========================================================================
  // Activity
  // ==========================================================================

  assign busy = column_valid | stage1_valid | stage2_valid | stage3_valid | stage4_valid | stage5_valid | write_valid | flag_write;

endmodule
