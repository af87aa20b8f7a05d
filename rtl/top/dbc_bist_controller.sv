// ============================================================================
// dbc_bist_controller.sv : memory BIST sessions and result collection
// ============================================================================

module dbc_bist_controller #(
  parameter int SESSION_LIMIT = 3500
) (
  input  logic            core_clk,
  input  logic            core_rst_n,
  input  logic            port_enable,
  input  logic            ports_open,
  input  logic            bist_mode,
  input  logic            frame_idle,

  input  logic            bist_start,
  output logic            bist_done,
  output logic            bist_fail,

  output logic [3:0]      tile_bist_start,
  input  logic [3:0]      tile_bist_done,
  input  logic [3:0][8:0] tile_bist_fail,
  output logic            propagation_bist_start,
  input  logic            propagation_bist_done,
  input  logic            propagation_bist_fail,
  output logic            list_bist_start_low,
  output logic            list_bist_start_high,
  input  logic            list_bist_done_low,
  input  logic            list_bist_done_high,
  input  logic [3:0]      list_bist_fail,

  output logic            stat_bist_done,
  output logic            stat_bist_fail,
  output logic [40:0]     stat_bist_result
);

  localparam int TIMER_BITS = $clog2(SESSION_LIMIT + 1);

  // ==========================================================================
  // Start detection
  // ==========================================================================

  // Both flops reset to 1, so that a level held high through reset is not
  // taken as a rising edge.
  logic start_sampled;
  logic start_previous;
  logic start_rise;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      start_sampled  <= 1'b1;
      start_previous <= 1'b1;
    end else begin
      start_sampled  <= bist_start;
      start_previous <= start_sampled;
    end
  end

  assign start_rise = start_sampled & ~start_previous;

  // ==========================================================================
  // Partition status registers
  // ==========================================================================

  logic [3:0]      tile_done_sampled;
  logic [3:0][8:0] tile_fail_sampled;
  logic            propagation_done_sampled;
  logic            propagation_fail_sampled;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      tile_done_sampled        <= 4'd0;
      propagation_done_sampled <= 1'b0;
    end else begin
      tile_done_sampled        <= tile_bist_done;
      propagation_done_sampled <= propagation_bist_done;
    end
  end

  always_ff @(posedge core_clk) begin
    tile_fail_sampled        <= tile_bist_fail;
    propagation_fail_sampled <= propagation_bist_fail;
  end

  // ==========================================================================
  // Session sequence
  // ==========================================================================

  typedef enum logic [2:0] {
    BIST_IDLE      = 3'd0,
    BIST_LAUNCH    = 3'd1,
    BIST_WAIT_LOW  = 3'd2,
    BIST_WAIT_HIGH = 3'd3,
    BIST_COLLECT   = 3'd4,
    BIST_FINISH    = 3'd5
  } bist_state_t;

  bist_state_t           state;
  logic [1:0]            session;
  logic [TIMER_BITS-1:0] timer;
  logic                  timed_out;
  logic                  overrun;
  logic                  session_done;

  always_comb begin
    case (session)
      2'd0:    session_done = tile_done_sampled[0] & list_bist_done_low;
      2'd1:    session_done = tile_done_sampled[1] & list_bist_done_high;
      2'd2:    session_done = tile_done_sampled[2] & propagation_done_sampled;
      default: session_done = tile_done_sampled[3];
    endcase
  end

  assign timed_out = timer == TIMER_BITS'(SESSION_LIMIT);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      state   <= BIST_IDLE;
      session <= 2'd0;
      timer   <= '0;
      overrun <= 1'b0;
    end else begin
      if (state == BIST_LAUNCH) begin
        timer <= '0;
      end else if ((state == BIST_WAIT_LOW) | (state == BIST_WAIT_HIGH)) begin
        timer <= timer + 1'b1;
      end

      case (state)
        BIST_IDLE: begin
          if (start_rise & bist_mode & frame_idle & ports_open) begin
            state   <= BIST_LAUNCH;
            session <= 2'd0;
          end
        end
        BIST_LAUNCH: begin
          state   <= BIST_WAIT_LOW;
          overrun <= 1'b0;
        end
        BIST_WAIT_LOW: begin
          if (timed_out) begin
            state   <= BIST_COLLECT;
            overrun <= 1'b1;
          end else if (~session_done) begin
            state <= BIST_WAIT_HIGH;
          end
        end
        BIST_WAIT_HIGH: begin
          if (timed_out) begin
            state   <= BIST_COLLECT;
            overrun <= 1'b1;
          end else if (session_done) begin
            state <= BIST_COLLECT;
          end
        end
        BIST_COLLECT: begin
          session <= session + 2'd1;
          if (session == 2'd3) begin
            state <= BIST_FINISH;
          end else begin
            state <= BIST_LAUNCH;
          end
        end
        default: begin
          state <= BIST_IDLE;
        end
      endcase
    end
  end

  // ==========================================================================
  // Session start pulses
  // ==========================================================================

  logic launch;

  assign launch = state == BIST_LAUNCH;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      tile_bist_start        <= 4'd0;
      propagation_bist_start <= 1'b0;
      list_bist_start_low    <= 1'b0;
      list_bist_start_high   <= 1'b0;
    end else begin
      tile_bist_start        <= {4{launch}} & (4'b0001 << session);
      propagation_bist_start <= launch & (session == 2'd2);
      list_bist_start_low    <= launch & (session == 2'd0);
      list_bist_start_high   <= launch & (session == 2'd1);
    end
  end

  // ==========================================================================
  // Result collection
  // ==========================================================================

  // A session that overruns SESSION_LIMIT cycles marks all of its macros
  // failed. Four sessions at the limit still end within 16,000 cycles.
  logic [40:0] result;
  logic        collect;

  assign collect = state == BIST_COLLECT;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      result <= '0;
    end else if (launch & (session == 2'd0)) begin
      result <= '0;
    end else if (collect) begin
      case (session)
        2'd0: begin
          result[8:0]   <= overrun ? 9'h1FF : tile_fail_sampled[0];
          result[37:36] <= overrun ? 2'b11 : list_bist_fail[1:0];
        end
        2'd1: begin
          result[17:9]  <= overrun ? 9'h1FF : tile_fail_sampled[1];
          result[39:38] <= overrun ? 2'b11 : list_bist_fail[3:2];
        end
        2'd2: begin
          result[26:18] <= overrun ? 9'h1FF : tile_fail_sampled[2];
          result[40]    <= overrun | propagation_fail_sampled;
        end
        default: begin
          result[35:27] <= overrun ? 9'h1FF : tile_fail_sampled[3];
        end
      endcase
    end
  end

  // ==========================================================================
  // Run status
  // ==========================================================================

  logic done_level;
  logic fail_level;
  logic finish;

  assign finish = state == BIST_FINISH;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      done_level     <= 1'b0;
      fail_level     <= 1'b0;
      stat_bist_done <= 1'b0;
    end else begin
      stat_bist_done <= finish;

      if (launch & (session == 2'd0)) begin
        done_level <= 1'b0;
        fail_level <= 1'b0;
      end else if (finish) begin
        done_level <= 1'b1;
        fail_level <= |result;
      end
    end
  end

  assign bist_done        = done_level & port_enable;
  assign bist_fail        = fail_level & port_enable;
  assign stat_bist_fail   = fail_level;
  assign stat_bist_result = result;

endmodule
