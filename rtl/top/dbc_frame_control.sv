// ============================================================================
// dbc_frame_control.sv : detection stream input and frame state
// ============================================================================

module dbc_frame_control (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        port_enable,
  input  logic        ports_open,
  input  logic        bist_mode,

  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,

  input  logic [25:0] cfg_epsilon,
  input  logic [31:0] cfg_weights,
  input  logic [10:0] cfg_min_neighbors,

  output logic        load_valid,
  output logic [9:0]  load_index,
  output logic [63:0] load_data,

  output logic [25:0] frame_epsilon,
  output logic [31:0] frame_weights,
  output logic [10:0] frame_min_neighbors,
  output logic [10:0] frame_count,
  output logic        matrix_go,
  output logic        frame_idle,

  input  logic        matrix_final,
  input  logic        label_presented,
  input  logic        label_last_accepted,
  input  logic [15:0] label_max,

  output logic        stat_busy,
  output logic        stat_frame_done,
  output logic        stat_overflow,
  output logic [10:0] stat_detections,
  output logic [15:0] stat_clusters,
  output logic [31:0] stat_matrix_cycles,
  output logic [31:0] stat_expansion_cycles
);

  // ==========================================================================
  // Frame state
  // ==========================================================================

  typedef enum logic [1:0] {
    FRAME_IDLE    = 2'd0,
    FRAME_LOAD    = 2'd1,
    FRAME_DISCARD = 2'd2,
    FRAME_RUN     = 2'd3
  } frame_state_t;

  frame_state_t state;
  frame_state_t next_state;
  logic         ready;
  logic [10:0]  kept;

  // Handshake at the port
  logic accept;
  logic input_ends;
  logic keep_beat;
  logic list_full;

  assign s_axis_tready = ready & port_enable;
  assign accept        = s_axis_tvalid & s_axis_tready;
  assign input_ends    = accept & s_axis_tlast;
  assign keep_beat     = accept & ((state == FRAME_IDLE) | (state == FRAME_LOAD));
  assign list_full     = kept == 11'd1023;

  always_comb begin
    next_state = state;
    case (state)
      FRAME_IDLE: begin
        if (input_ends) begin
          next_state = FRAME_RUN;
        end else if (accept) begin
          next_state = FRAME_LOAD;
        end
      end
      FRAME_LOAD: begin
        if (input_ends) begin
          next_state = FRAME_RUN;
        end else if (accept & list_full) begin
          next_state = FRAME_DISCARD;
        end
      end
      FRAME_DISCARD: begin
        if (input_ends) begin
          next_state = FRAME_RUN;
        end
      end
      default: begin
        if (label_last_accepted) begin
          next_state = FRAME_IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      state <= FRAME_IDLE;
      ready <= 1'b0;
    end else begin
      state <= next_state;
      ready <= ports_open & ~bist_mode & (next_state != FRAME_RUN);
    end
  end

  assign frame_idle = state == FRAME_IDLE;

  // ==========================================================================
  // Detection count
  // ==========================================================================

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      kept <= 11'd0;
    end else if (next_state == FRAME_IDLE) begin
      kept <= 11'd0;
    end else if (keep_beat) begin
      kept <= kept + 11'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (input_ends) begin
      frame_count <= keep_beat ? kept + 11'd1 : kept;
    end
  end

  // ==========================================================================
  // Input register
  // ==========================================================================

  // Data and index load every cycle, so that the port delay reaches no
  // enable. load_valid alone marks a kept beat.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      load_valid <= 1'b0;
    end else begin
      load_valid <= keep_beat;
    end
  end

  always_ff @(posedge core_clk) begin
    load_index <= kept[9:0];
    load_data  <= s_axis_tdata;
  end

  // ==========================================================================
  // Frame configuration
  // ==========================================================================

  // The registers follow the shadow while idle, so that they hold the value
  // present at the edge that accepts the first beat.
  always_ff @(posedge core_clk) begin
    if (state == FRAME_IDLE) begin
      frame_epsilon       <= cfg_epsilon;
      frame_weights       <= cfg_weights;
      frame_min_neighbors <= cfg_min_neighbors;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      matrix_go <= 1'b0;
    end else begin
      matrix_go <= input_ends;
    end
  end

  // ==========================================================================
  // Cycle counters
  // ==========================================================================

  logic        matrix_counting;
  logic        expansion_counting;
  logic [31:0] matrix_cycles;
  logic [31:0] expansion_cycles;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      matrix_counting    <= 1'b0;
      expansion_counting <= 1'b0;
    end else if (input_ends) begin
      matrix_counting    <= 1'b1;
      expansion_counting <= 1'b0;
    end else begin
      if (matrix_counting & matrix_final) begin
        matrix_counting    <= 1'b0;
        expansion_counting <= 1'b1;
      end

      if (expansion_counting & label_presented) begin
        expansion_counting <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      matrix_cycles    <= 32'd0;
      expansion_cycles <= 32'd0;
    end else if (input_ends) begin
      matrix_cycles    <= 32'd0;
      expansion_cycles <= 32'd0;
    end else begin
      if (matrix_counting) begin
        matrix_cycles <= matrix_cycles + 32'd1;
      end

      if (expansion_counting & ~label_presented) begin
        expansion_cycles <= expansion_cycles + 32'd1;
      end
    end
  end

  // ==========================================================================
  // Status
  // ==========================================================================

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      stat_busy       <= 1'b0;
      stat_frame_done <= 1'b0;
      stat_overflow   <= 1'b0;
    end else begin
      stat_busy       <= next_state != FRAME_IDLE;
      stat_frame_done <= (state == FRAME_RUN) & label_last_accepted;
      stat_overflow   <= (state == FRAME_LOAD) & accept & ~s_axis_tlast & list_full;
    end
  end

  assign stat_detections       = frame_count;
  assign stat_clusters         = label_max;
  assign stat_matrix_cycles    = matrix_cycles;
  assign stat_expansion_cycles = expansion_cycles;

endmodule
