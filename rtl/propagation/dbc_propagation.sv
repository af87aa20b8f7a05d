// ============================================================================
// dbc_propagation.sv : cluster expansion and label partition
// ============================================================================

module dbc_propagation (
  input  logic          core_clk,
  input  logic          core_rst_n,

  input  logic          frame_start,
  input  logic [10:0]   cfg_count,

  input  logic [1023:0] chain0_data,
  input  logic          chain0_type,
  input  logic [1:0]    chain0_valid,
  input  logic [1023:0] chain1_data,
  input  logic          chain1_type,
  input  logic [1:0]    chain1_valid,

  output logic [1023:0] frontier_bits,
  output logic [3:0]    frontier_valid,
  input  logic [3:0]    tile_idle,
  input  logic [3:0]    tile_matrix_done,

  output logic          label_valid,
  output logic [15:0]   label_value,
  output logic [9:0]    label_index,
  output logic          label_last,
  input  logic          label_credit,

  input  logic          bist_start,
  output logic          bist_done,
  output logic          bist_fail,

  input  logic          test_mode,
  input  logic          scan_en,
  input  logic [7:0]    scan_in,
  output logic [7:0]    scan_out
);

  // ==========================================================================
  // Input registers
  // ==========================================================================

  logic          frame_start_q;
  logic [10:0]   count_q;
  logic [1023:0] chain0_data_q;
  logic          chain0_type_q;
  logic [1:0]    chain0_valid_q;
  logic [1023:0] chain1_data_q;
  logic          chain1_type_q;
  logic [1:0]    chain1_valid_q;
  logic [3:0]    tile_idle_q;
  logic [3:0]    tile_matrix_done_q;
  logic          label_credit_q;
  logic          bist_start_q;

  // Partition reset
  // The reset is registered once before it fans out, so that the port path
  // ends on one flop and the tree has a full cycle.
  logic rst_n;

  always_ff @(posedge core_clk) begin
    rst_n <= core_rst_n;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      frame_start_q      <= 1'b0;
      chain0_valid_q     <= '0;
      chain1_valid_q     <= '0;
      tile_idle_q        <= '0;
      tile_matrix_done_q <= '0;
      label_credit_q     <= 1'b0;
      bist_start_q       <= 1'b0;
    end else begin
      frame_start_q      <= frame_start;
      chain0_valid_q     <= chain0_valid;
      chain1_valid_q     <= chain1_valid;
      tile_idle_q        <= tile_idle;
      tile_matrix_done_q <= tile_matrix_done;
      label_credit_q     <= label_credit;
      bist_start_q       <= bist_start;
    end
  end

  always_ff @(posedge core_clk) begin
    count_q       <= cfg_count;
    chain0_data_q <= chain0_data;
    chain0_type_q <= chain0_type;
    chain1_data_q <= chain1_data;
    chain1_type_q <= chain1_type;
  end

  // ==========================================================================
  // Control
  // ==========================================================================

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_CORE_WAIT,
    STATE_SEARCH,
    STATE_SEED,
    STATE_EXPAND,
    STATE_LABEL_WRITE,
    STATE_OUTPUT_LOAD,
    STATE_OUTPUT
  } state_t;

  state_t      state;
  logic [2:0]  core_words;
  logic [1:0]  search_wait;
  logic [9:0]  seed_index;
  logic [15:0] cluster_label;

  // Chain words in the input registers
  logic       chain0_row;
  logic       chain1_row;
  logic       chain0_core;
  logic       chain1_core;
  logic [1:0] chain0_rows;
  logic [1:0] chain1_rows;
  logic [1:0] arrivals0;
  logic [1:0] arrivals1;
  logic [3:0] core_load;
  logic [2:0] core_arrivals;

  assign chain0_row    = (state == STATE_EXPAND) & ~chain0_type_q & (chain0_valid_q != 2'b00);
  assign chain1_row    = (state == STATE_EXPAND) & ~chain1_type_q & (chain1_valid_q != 2'b00);
  assign chain0_core   = (state == STATE_CORE_WAIT) & chain0_type_q & (chain0_valid_q != 2'b00);
  assign chain1_core   = (state == STATE_CORE_WAIT) & chain1_type_q & (chain1_valid_q != 2'b00);
  assign chain0_rows   = {1'b0, chain0_valid_q[0]} + {1'b0, chain0_valid_q[1]};
  assign chain1_rows   = {1'b0, chain1_valid_q[0]} + {1'b0, chain1_valid_q[1]};
  assign arrivals0     = chain0_row ? chain0_rows : 2'd0;
  assign arrivals1     = chain1_row ? chain1_rows : 2'd0;
  // The far tiles (0 and 3) use valid bit 1 of their chain.
  assign core_load     = {chain1_core & chain1_valid_q[1], chain1_core & chain1_valid_q[0], chain0_core & chain0_valid_q[0], chain0_core & chain0_valid_q[1]};
  assign core_arrivals = (chain0_core ? {1'b0, chain0_rows} : 3'd0) + (chain1_core ? {1'b0, chain1_rows} : 3'd0);

  // Cluster completion
  logic seed_found;
  logic [9:0] seed_search_index;
  logic count0_zero;
  logic count1_zero;
  logic pending0;
  logic pending1;
  logic complete;
  logic write_done;
  logic output_done;

  assign complete = count0_zero & count1_zero & ~pending0 & ~pending1 & (chain0_valid_q == 2'b00) & (chain1_valid_q == 2'b00) & (tile_idle_q == 4'hF);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      state         <= STATE_IDLE;
      core_words    <= '0;
      search_wait   <= '0;
      cluster_label <= '0;
    end else if (frame_start_q) begin
      state         <= STATE_CORE_WAIT;
      core_words    <= '0;
      search_wait   <= '0;
      cluster_label <= '0;
    end else begin
      case (state)
        STATE_CORE_WAIT: begin
          core_words <= core_words + core_arrivals;
          if (core_words >= 3'd4 && tile_matrix_done_q == 4'hF) begin
            state <= STATE_SEARCH;
          end
        end
        STATE_SEARCH: begin
          search_wait <= search_wait + 2'd1;
          if (search_wait == 2'd2) begin
            search_wait <= '0;
            if (seed_found) begin
              state         <= STATE_SEED;
              cluster_label <= cluster_label + 16'd1;
            end else begin
              state <= STATE_OUTPUT_LOAD;
            end
          end
        end
        STATE_SEED: begin
          state <= STATE_EXPAND;
        end
        STATE_EXPAND: begin
          if (complete) begin
            state <= STATE_LABEL_WRITE;
          end
        end
        STATE_LABEL_WRITE: begin
          if (write_done) begin
            state <= STATE_SEARCH;
          end
        end
        STATE_OUTPUT_LOAD: begin
          state <= STATE_OUTPUT;
        end
        STATE_OUTPUT: begin
          if (output_done) begin
            state <= STATE_IDLE;
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge core_clk) begin
    if (state == STATE_SEARCH) begin
      seed_index <= seed_search_index;
    end
  end

  // Start pulses
  logic write_start;
  logic output_start;

  assign write_start  = (state == STATE_EXPAND) & complete & ~frame_start_q;
  assign output_start = (state == STATE_OUTPUT_LOAD) & ~frame_start_q;

  // ==========================================================================
  // Vectors and merge
  // ==========================================================================

  logic [1023:0] visited;
  logic [1023:0] member;
  logic [1023:0] core;
  logic          member_clear;
  logic [7:0]    member_clear_word;
  logic          vector_enable;

  assign vector_enable = (state != STATE_IDLE) & (state != STATE_CORE_WAIT) & (state != STATE_OUTPUT);

  dbc_frontier_merge u_merge (
    .core_clk            (core_clk),
    .core_rst_n          (rst_n),
    .scan_en             (scan_en),
    .clear               (frame_start_q),
    .count               (count_q),
    .vector_enable       (vector_enable),
    .core_load           (core_load),
    .chain0_data         (chain0_data_q),
    .chain0_row          (chain0_row),
    .chain1_data         (chain1_data_q),
    .chain1_row          (chain1_row),
    .seed_inject         (state == STATE_SEED),
    .seed_index          (seed_index),
    .member_clear        (member_clear),
    .member_clear_word   (member_clear_word),
    .member_load_visited (state == STATE_OUTPUT_LOAD),
    .visited             (visited),
    .member              (member),
    .core                (core),
    .frontier_bits       (frontier_bits),
    .frontier_valid      (frontier_valid)
  );

  // ==========================================================================
  // Seed search
  // ==========================================================================

  dbc_seed_search u_seed_search (
    .core_clk   (core_clk),
    .core_rst_n (rst_n),
    .core       (core),
    .visited    (visited),
    .found      (seed_found),
    .index      (seed_search_index)
  );

  // ==========================================================================
  // Outstanding rows
  // ==========================================================================

  dbc_outstanding_rows u_west_rows (
    .core_clk      (core_clk),
    .core_rst_n    (rst_n),
    .clear         (frame_start_q),
    .frontier_bits (frontier_bits[511:0]),
    .frontier_any  (frontier_valid[0] | frontier_valid[1]),
    .arrivals      (arrivals0),
    .count_zero    (count0_zero),
    .pending       (pending0)
  );

  dbc_outstanding_rows u_east_rows (
    .core_clk      (core_clk),
    .core_rst_n    (rst_n),
    .clear         (frame_start_q),
    .frontier_bits (frontier_bits[1023:512]),
    .frontier_any  (frontier_valid[2] | frontier_valid[3]),
    .arrivals      (arrivals1),
    .count_zero    (count1_zero),
    .pending       (pending1)
  );

  // ==========================================================================
  // Labels
  // ==========================================================================

  dbc_label_store u_label_store (
    .core_clk          (core_clk),
    .core_rst_n        (rst_n),
    .member            (member),
    .count             (count_q),
    .write_start       (write_start),
    .cluster_label     (cluster_label),
    .write_done        (write_done),
    .member_clear      (member_clear),
    .member_clear_word (member_clear_word),
    .output_start      (output_start),
    .output_done       (output_done),
    .credit_return     (label_credit_q),
    .label_valid       (label_valid),
    .label_value       (label_value),
    .label_index       (label_index),
    .label_last        (label_last),
    .bist_start        (bist_start_q),
    .bist_done         (bist_done),
    .bist_fail         (bist_fail)
  );

  // ==========================================================================
  // Scan
  // ==========================================================================

  // The chains are stitched by the synthesis flow.
  assign scan_out = '0;

endmodule
