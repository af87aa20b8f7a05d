// ============================================================================
// dbc_regs.sv : AHB-Lite register file and its clock crossings
// ============================================================================

module dbc_regs (
  input  logic        fabric_clk,
  input  logic        fabric_rst_n,
  input  logic        fabric_port_enable,

  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,
  output logic        irq,

  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        core_port_enable,
  input  logic [7:0]  lanes,
  output logic [25:0] cfg_epsilon,
  output logic [31:0] cfg_weights,
  output logic [10:0] cfg_min_neighbors,

  input  logic        stat_busy,
  input  logic        stat_frame_done,
  input  logic        stat_overflow,
  input  logic [10:0] stat_detections,
  input  logic [15:0] stat_clusters,
  input  logic [31:0] stat_matrix_cycles,
  input  logic [31:0] stat_expansion_cycles,
  input  logic        stat_bist_done,
  input  logic        stat_bist_fail,
  input  logic [40:0] stat_bist_result
);

  // ==========================================================================
  // Register addresses
  // ==========================================================================

  localparam logic [9:0] WORD_ID                = 10'h000;
  localparam logic [9:0] WORD_CONTROL           = 10'h001;
  localparam logic [9:0] WORD_STATUS            = 10'h002;
  localparam logic [9:0] WORD_IRQ_STATUS        = 10'h003;
  localparam logic [9:0] WORD_IRQ_ENABLE        = 10'h004;
  localparam logic [9:0] WORD_EPSILON           = 10'h008;
  localparam logic [9:0] WORD_WEIGHTS           = 10'h009;
  localparam logic [9:0] WORD_MIN_NEIGHBORS     = 10'h00A;
  localparam logic [9:0] WORD_FRAME_DETECTIONS  = 10'h00C;
  localparam logic [9:0] WORD_FRAME_CLUSTERS    = 10'h00D;
  localparam logic [9:0] WORD_MATRIX_CYCLES     = 10'h00E;
  localparam logic [9:0] WORD_EXPANSION_CYCLES  = 10'h00F;
  localparam logic [9:0] WORD_BIST_STATUS       = 10'h010;
  localparam logic [9:0] WORD_BIST_RESULT0      = 10'h011;
  localparam logic [9:0] WORD_BIST_RESULT1      = 10'h012;

  // ==========================================================================
  // AHB-Lite transfer
  // ==========================================================================

  logic       port_open;
  logic       access;
  logic       data_read;
  logic       data_write;
  logic [9:0] data_word;
  logic       data_wait;
  logic       data_ready;
  logic       write_enable;
  logic [3:0] wait_count;
  logic       apply_write;
  logic       apply_start;
  logic       apply_pending;
  logic       apply_queued;
  logic       apply_busy;

  // The asynchronous port enable only gates outputs. Every register below is
  // reset from the synchronous fabric reset.
  assign port_open = fabric_port_enable & fabric_rst_n;

  assign access       = hsel & hready & htrans[1];
  assign data_ready   = ~data_wait;
  assign write_enable = data_write & data_ready;
  assign apply_write  = write_enable & (data_word == WORD_CONTROL) & hwdata[0];

  // Address phase
  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      data_read  <= 1'b0;
      data_write <= 1'b0;
      data_word  <= 10'd0;
    end else if (data_ready) begin
      data_read  <= access & ~hwrite;
      data_write <= access & hwrite;
      data_word  <= haddr[11:2];
    end
  end

  // Wait states for CONTROL
  // The hold decision is registered, because the write data arrives too late
  // for a path to hreadyout in the same cycle. A CONTROL write during an
  // apply therefore always gets one wait state, in which its data is
  // sampled, and stays held only if it sets APPLY. An apply that starts at
  // the same edge counts as pending for a CONTROL write right behind it.
  // The hold ends after WAIT_LIMIT wait states in any case, so that a core
  // held in reset, which cannot acknowledge, never locks the bus; the write
  // then completes and its apply is queued.
  localparam int WAIT_LIMIT = 16;

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      data_wait  <= 1'b0;
      wait_count <= 4'd0;
    end else if (data_ready) begin
      data_wait  <= access & hwrite & (haddr[11:2] == WORD_CONTROL) & (apply_busy | apply_start);
      wait_count <= 4'd0;
    end else begin
      data_wait  <= hwdata[0] & apply_busy & (wait_count != 4'(WAIT_LIMIT - 1));
      wait_count <= wait_count + 4'd1;
    end
  end

  assign hreadyout = port_open & data_ready;
  assign hresp     = 1'b0;

  // ==========================================================================
  // Configuration registers
  // ==========================================================================

  logic [25:0] epsilon;
  logic [31:0] weights;
  logic [10:0] min_neighbors;
  logic [2:0]  irq_enable;

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      epsilon       <= 26'h000_0400;
      weights       <= 32'h0101_0101;
      min_neighbors <= 11'd4;
      irq_enable    <= 3'd0;
    end else if (write_enable) begin
      if (data_word == WORD_EPSILON) begin
        epsilon <= hwdata[25:0];
      end
      if (data_word == WORD_WEIGHTS) begin
        weights <= hwdata;
      end
      if (data_word == WORD_MIN_NEIGHBORS) begin
        min_neighbors <= hwdata[10:0];
      end
      if (data_word == WORD_IRQ_ENABLE) begin
        irq_enable <= hwdata[2:0];
      end
    end
  end

  // ==========================================================================
  // Apply handshake
  // ==========================================================================

  logic        apply_request;
  logic        apply_ack;
  logic        apply_ack_sync;
  logic [25:0] held_epsilon;
  logic [31:0] held_weights;
  logic [10:0] held_min_neighbors;

  // An apply written while another is pending is queued, and starts once the
  // pending one has completed, with the registers as they are then. Later
  // applies written meanwhile join the queued one.
  assign apply_start = (apply_write | apply_queued) & ~apply_pending;

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      apply_queued <= 1'b0;
    end else begin
      apply_queued <= (apply_write | apply_queued) & apply_pending;
    end
  end

  // Holding registers
  // No reset, so that a fabric reset during a pending apply cannot change the
  // set that the core may be copying.
  always_ff @(posedge fabric_clk) begin
    if (apply_start) begin
      held_epsilon       <= epsilon;
      held_weights       <= weights;
      held_min_neighbors <= min_neighbors;
    end
  end

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      apply_request <= 1'b0;
    end else if (apply_start) begin
      apply_request <= 1'b1;
    end else if (apply_ack_sync) begin
      apply_request <= 1'b0;
    end
  end

  dbc_sync u_apply_ack_sync (
    .clk      (fabric_clk),
    .async_in (apply_ack),
    .sync_out (apply_ack_sync)
  );

  // A request cut by a fabric reset is acknowledged and released again well
  // within the minimum reset length, so APPLY_PENDING reads 0 after release.
  assign apply_pending = apply_request | apply_ack_sync;
  assign apply_busy    = apply_pending | apply_queued;

  dbc_regs_apply u_apply (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .core_port_enable   (core_port_enable),
    .request            (apply_request),
    .held_epsilon       (held_epsilon),
    .held_weights       (held_weights),
    .held_min_neighbors (held_min_neighbors),
    .ack                (apply_ack),
    .cfg_epsilon        (cfg_epsilon),
    .cfg_weights        (cfg_weights),
    .cfg_min_neighbors  (cfg_min_neighbors)
  );

  // ==========================================================================
  // Status handshake
  // ==========================================================================

  logic        status_request;
  logic        status_request_sync;
  logic        status_ack;
  logic        status_update;
  logic        held_frame_done;
  logic        held_overflow;
  logic        held_bist_done;
  logic [10:0] held_detections;
  logic [15:0] held_clusters;
  logic [31:0] held_matrix_cycles;
  logic [31:0] held_expansion_cycles;
  logic        held_bist_fail;
  logic [40:0] held_bist_result;

  // The core keeps a reported result through a core reset alone, and clears
  // it only when the fabric is in reset as well, as at power-on. The fabric
  // reset reaches the core domain through a synchronizer.
  logic fabric_rst_core_n;
  logic status_clear_n;

  dbc_sync u_fabric_reset_core_sync (
    .clk      (core_clk),
    .async_in (fabric_rst_n),
    .sync_out (fabric_rst_core_n)
  );

  assign status_clear_n = core_rst_n | fabric_rst_core_n;

  dbc_regs_status u_status (
    .core_clk              (core_clk),
    .clear_n               (status_clear_n),
    .stat_frame_done       (stat_frame_done),
    .stat_overflow         (stat_overflow),
    .stat_detections       (stat_detections),
    .stat_clusters         (stat_clusters),
    .stat_matrix_cycles    (stat_matrix_cycles),
    .stat_expansion_cycles (stat_expansion_cycles),
    .stat_bist_done        (stat_bist_done),
    .stat_bist_fail        (stat_bist_fail),
    .stat_bist_result      (stat_bist_result),
    .ack                   (status_ack),
    .request               (status_request),
    .held_frame_done       (held_frame_done),
    .held_overflow         (held_overflow),
    .held_bist_done        (held_bist_done),
    .held_detections       (held_detections),
    .held_clusters         (held_clusters),
    .held_matrix_cycles    (held_matrix_cycles),
    .held_expansion_cycles (held_expansion_cycles),
    .held_bist_fail        (held_bist_fail),
    .held_bist_result      (held_bist_result)
  );

  dbc_sync u_status_request_sync (
    .clk      (fabric_clk),
    .async_in (status_request),
    .sync_out (status_request_sync)
  );

  // The acknowledge stays low through a fabric reset, so that a result
  // reported meanwhile is taken at the first edge after release.
  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      status_ack <= 1'b0;
    end else begin
      status_ack <= status_request_sync;
    end
  end

  assign status_update = status_request_sync & ~status_ack;

  // ==========================================================================
  // Result registers
  // ==========================================================================

  logic [10:0] frame_detections;
  logic [15:0] frame_clusters;
  logic [31:0] matrix_cycles;
  logic [31:0] expansion_cycles;
  logic        bist_done;
  logic        bist_fail;
  logic [40:0] bist_result;

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      frame_detections <= 11'd0;
      frame_clusters   <= 16'd0;
      matrix_cycles    <= 32'd0;
      expansion_cycles <= 32'd0;
    end else if (status_update & held_frame_done) begin
      frame_detections <= held_detections;
      frame_clusters   <= held_clusters;
      matrix_cycles    <= held_matrix_cycles;
      expansion_cycles <= held_expansion_cycles;
    end
  end

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      bist_done   <= 1'b0;
      bist_fail   <= 1'b0;
      bist_result <= 41'd0;
    end else if (status_update & held_bist_done) begin
      bist_done   <= 1'b1;
      bist_fail   <= held_bist_fail;
      bist_result <= held_bist_result;
    end
  end

  // ==========================================================================
  // Interrupt
  // ==========================================================================

  logic [2:0] irq_status;
  logic [2:0] irq_set;
  logic [2:0] irq_clear;
  logic       irq_level;

  assign irq_set   = status_update ? {held_bist_done, held_overflow, held_frame_done} : 3'd0;
  assign irq_clear = (write_enable & (data_word == WORD_IRQ_STATUS)) ? hwdata[2:0] : 3'd0;

  // A new event wins over a write of 1 in the same cycle.
  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      irq_status <= 3'd0;
    end else begin
      irq_status <= irq_set | (irq_status & ~irq_clear);
    end
  end

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      irq_level <= 1'b0;
    end else begin
      irq_level <= |(irq_status & irq_enable);
    end
  end

  assign irq = port_open & irq_level;

  // ==========================================================================
  // Read data
  // ==========================================================================

  logic        busy_sync;
  logic [31:0] read_value;

  dbc_sync u_busy_sync (
    .clk      (fabric_clk),
    .async_in (stat_busy),
    .sync_out (busy_sync)
  );

  always_comb begin
    case (data_word)
      WORD_ID:               read_value = {16'hDBC0, 8'h01, lanes};
      WORD_STATUS:           read_value = {30'd0, busy_sync, apply_busy};
      WORD_IRQ_STATUS:       read_value = {29'd0, irq_status};
      WORD_IRQ_ENABLE:       read_value = {29'd0, irq_enable};
      WORD_EPSILON:          read_value = {6'd0, epsilon};
      WORD_WEIGHTS:          read_value = weights;
      WORD_MIN_NEIGHBORS:    read_value = {21'd0, min_neighbors};
      WORD_FRAME_DETECTIONS: read_value = {21'd0, frame_detections};
      WORD_FRAME_CLUSTERS:   read_value = {16'd0, frame_clusters};
      WORD_MATRIX_CYCLES:    read_value = matrix_cycles;
      WORD_EXPANSION_CYCLES: read_value = expansion_cycles;
      WORD_BIST_STATUS:      read_value = {30'd0, bist_fail, bist_done};
      WORD_BIST_RESULT0:     read_value = bist_result[31:0];
      WORD_BIST_RESULT1:     read_value = {23'd0, bist_result[40:32]};
      default:               read_value = 32'd0;
    endcase
  end

  assign hrdata = (port_open & data_read) ? read_value : 32'd0;

endmodule
