// ============================================================================
// dbc_label_store.sv : label SRAM, cluster write-back and label output
// ============================================================================

module dbc_label_store (
  input  logic          core_clk,
  input  logic          core_rst_n,

  input  logic [1023:0] member,
  input  logic [10:0]   count,

  input  logic          write_start,
  input  logic [15:0]   cluster_label,
  output logic          write_done,
  output logic          member_clear,
  output logic [7:0]    member_clear_word,

  input  logic          output_start,
  output logic          output_done,
  input  logic          credit_return,
  output logic          label_valid,
  output logic [15:0]   label_value,
  output logic [9:0]    label_index,
  output logic          label_last,

  input  logic          bist_start,
  output logic          bist_done,
  output logic          bist_fail
);

  // ==========================================================================
  // Member word search
  // ==========================================================================

  logic [255:0] word_has_member;
  logic         word_found;
  logic [7:0]   word_index;
  logic         word_found_q;
  logic [7:0]   word_index_q;

  for (genvar word = 0; word < 256; word++) begin : g_word
    assign word_has_member[word] = |member[4*word +: 4];
  end

  dbc_lowest_index #(
    .LEVELS (8)
  ) u_word_search (
    .bits  (word_has_member),
    .found (word_found),
    .index (word_index)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      word_found_q <= 1'b0;
    end else begin
      word_found_q <= word_found;
    end
  end

  always_ff @(posedge core_clk) begin
    word_index_q <= word_index;
  end

  // Member bits of one label word
  logic       sender_active;
  logic [8:0] fetch_word;
  logic [7:0] nibble_word;
  logic [3:0] nibble;

  assign nibble_word = sender_active ? fetch_word[7:0] : word_index_q;
  assign nibble      = member[4*nibble_word +: 4];

  // ==========================================================================
  // Cluster write-back
  // ==========================================================================

  // Each member word is read, merged and written back in three cycles. The
  // search register is one cycle behind the member clear, so the next read
  // waits for the write.
  typedef enum logic [1:0] {
    WRITER_IDLE,
    WRITER_READ,
    WRITER_WAIT,
    WRITER_WRITE
  } writer_state_t;

  writer_state_t writer_state;
  logic [7:0]    write_word;
  logic [3:0]    write_nibble;
  logic          writer_read;
  logic          writer_write;
  logic [63:0]   read_data;
  logic [63:0]   write_data;

  assign writer_read       = (writer_state == WRITER_READ) & word_found_q;
  assign writer_write      = writer_state == WRITER_WRITE;
  assign member_clear      = writer_read;
  assign member_clear_word = word_index_q;

  for (genvar lane = 0; lane < 4; lane++) begin : g_merge_lane
    assign write_data[16*lane +: 16] = write_nibble[lane] ? cluster_label : read_data[16*lane +: 16];
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      writer_state <= WRITER_IDLE;
      write_done   <= 1'b0;
    end else begin
      write_done <= 1'b0;
      case (writer_state)
        WRITER_IDLE: begin
          if (write_start) begin
            writer_state <= WRITER_READ;
          end
        end
        WRITER_READ: begin
          if (word_found_q) begin
            writer_state <= WRITER_WAIT;
          end else begin
            writer_state <= WRITER_IDLE;
            write_done   <= 1'b1;
          end
        end
        WRITER_WAIT: begin
          writer_state <= WRITER_WRITE;
        end
        default: begin
          writer_state <= WRITER_READ;
        end
      endcase
    end
  end

  always_ff @(posedge core_clk) begin
    if (writer_read) begin
      write_word   <= word_index_q;
      write_nibble <= nibble;
    end
  end

  // ==========================================================================
  // Label output
  // ==========================================================================

  // The next word is fetched while lane 2 is sent if two credits are left,
  // because lane 3 is then certain to leave before the read register loads.
  // Otherwise it is fetched with the word's final lane, at one idle cycle.
  logic [8:0] words_total;
  logic [9:0] last_index;
  logic [3:0] credits;
  logic       in_flight;
  logic       have_word;
  logic [1:0] lane;
  logic [9:0] output_index;
  logic [3:0] fetch_nibble;
  logic [3:0] current_nibble;
  logic       send;
  logic       final_lane;
  logic       fetch;
  logic       fetch_early;
  logic       more_words;

  assign send        = sender_active & have_word & (credits != 4'd0);
  assign final_lane  = (lane == 2'd3) | (output_index == last_index);
  assign more_words  = fetch_word != words_total;
  assign fetch_early = send & (lane == 2'd2) & (credits >= 4'd2);
  assign fetch       = sender_active & more_words & ~in_flight & (~have_word | (send & final_lane) | fetch_early);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      sender_active <= 1'b0;
      in_flight     <= 1'b0;
      have_word     <= 1'b0;
      output_done   <= 1'b0;
    end else begin
      output_done <= send & (output_index == last_index);
      in_flight   <= fetch;

      if (output_start) begin
        sender_active <= 1'b1;
      end else if (send && output_index == last_index) begin
        sender_active <= 1'b0;
      end

      if (output_start) begin
        have_word <= 1'b0;
      end else if (in_flight) begin
        have_word <= 1'b1;
      end else if (send && final_lane) begin
        have_word <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (output_start) begin
      words_total  <= 9'((count + 11'd3) >> 2);
      last_index   <= 10'(count - 11'd1);
      fetch_word   <= '0;
      lane         <= '0;
      output_index <= '0;
    end else begin
      if (fetch) begin
        fetch_word   <= fetch_word + 9'd1;
        fetch_nibble <= nibble;
      end
      if (in_flight) begin
        current_nibble <= fetch_nibble;
      end
      if (send) begin
        lane         <= lane + 2'd1;
        output_index <= output_index + 10'd1;
      end
    end
  end

  // Credits
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      credits <= 4'd8;
    end else begin
      credits <= credits - {3'd0, send} + {3'd0, credit_return};
    end
  end

  // Label port
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      label_valid <= 1'b0;
    end else begin
      label_valid <= send;
    end
  end

  always_ff @(posedge core_clk) begin
    if (send) begin
      label_value <= current_nibble[lane] ? read_data[16*lane +: 16] : 16'd0;
      label_index <= output_index;
      label_last  <= output_index == last_index;
    end
  end

  // ==========================================================================
  // Label SRAM
  // ==========================================================================

  logic       bist_active;
  logic       bist_chip_enable;
  logic       bist_write_enable;
  logic [7:0] bist_address;
  logic       bist_write_value;
  logic       bist_check;
  logic       bist_expect_value;
  logic       bist_clear;
  logic       collar_fail;
  logic [7:0] sram_address;

  always_comb begin
    if (writer_write) begin
      sram_address = write_word;
    end else if (writer_read) begin
      sram_address = word_index_q;
    end else begin
      sram_address = fetch_word[7:0];
    end
  end

  dbc_sram_collar #(
    .WIDTH (64)
  ) u_label_collar (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .func_chip_enable  (writer_read | writer_write | fetch),
    .func_write_enable (writer_write),
    .func_address      (sram_address),
    .func_write_data   (write_data),
    .func_read_data    (read_data),
    .bist_active       (bist_active),
    .bist_chip_enable  (bist_chip_enable),
    .bist_write_enable (bist_write_enable),
    .bist_address      (bist_address),
    .bist_write_value  (bist_write_value),
    .bist_check        (bist_check),
    .bist_expect_value (bist_expect_value),
    .bist_clear        (bist_clear),
    .bist_fail         (collar_fail)
  );

  dbc_bist_sequencer #(
    .MACROS (1)
  ) u_bist_sequencer (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .start             (bist_start),
    .done              (bist_done),
    .fail              (bist_fail),
    .bist_active       (bist_active),
    .bist_chip_enable  (bist_chip_enable),
    .bist_write_enable (bist_write_enable),
    .bist_address      (bist_address),
    .bist_write_value  (bist_write_value),
    .bist_check        (bist_check),
    .bist_expect_value (bist_expect_value),
    .bist_clear        (bist_clear),
    .collar_fail       (collar_fail)
  );

endmodule
