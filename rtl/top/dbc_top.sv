// ============================================================================
// dbc_top.sv : Donnerpass-DBC top level
// ============================================================================

module dbc_top (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        fabric_clk,
  input  logic        fabric_rst_n,

  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,

  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready,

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

  input  logic        bist_mode,
  input  logic        bist_start,
  output logic        bist_done,
  output logic        bist_fail,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [43:0] scan_in,
  output logic [43:0] scan_out
);

  // The partitions are instantiated without overrides, so this value must
  // equal the default of dbc_tile. It is reported in ID.
  localparam int LANES = 2;

  if (LANES != 2 && LANES != 4 && LANES != 8) begin : g_lanes_check
    dbc_top_lanes_not_supported u_error ();
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic       core_port_enable;
  logic       core_sync_rst_n;
  logic       fabric_port_enable;
  logic       fabric_sync_rst_n;
  logic [3:0] tile_rst_n;
  logic       propagation_rst_n;
  logic       top_rst_n;
  logic       ports_open;

  dbc_reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .port_enable (core_port_enable),
    .sync_rst_n  (core_sync_rst_n)
  );

  dbc_reset_sync u_fabric_reset_sync (
    .clk         (fabric_clk),
    .rst_n       (fabric_rst_n),
    .test_mode   (test_mode),
    .port_enable (fabric_port_enable),
    .sync_rst_n  (fabric_sync_rst_n)
  );

  dbc_core_reset_tree u_core_reset_tree (
    .core_clk          (core_clk),
    .sync_rst_n        (core_sync_rst_n),
    .tile_rst_n        (tile_rst_n),
    .propagation_rst_n (propagation_rst_n),
    .top_rst_n         (top_rst_n),
    .ports_open        (ports_open)
  );

  // ==========================================================================
  // Register file
  // ==========================================================================

  logic [25:0] cfg_epsilon;
  logic [31:0] cfg_weights;
  logic [10:0] cfg_min_neighbors;
  logic        stat_busy;
  logic        stat_frame_done;
  logic        stat_overflow;
  logic [10:0] stat_detections;
  logic [15:0] stat_clusters;
  logic [31:0] stat_matrix_cycles;
  logic [31:0] stat_expansion_cycles;
  logic        stat_bist_done;
  logic        stat_bist_fail;
  logic [40:0] stat_bist_result;

  dbc_regs u_regs (
    .fabric_clk            (fabric_clk),
    .fabric_rst_n          (fabric_sync_rst_n),
    .fabric_port_enable    (fabric_port_enable),
    .hsel                  (hsel),
    .haddr                 (haddr),
    .htrans                (htrans),
    .hwrite                (hwrite),
    .hsize                 (hsize),
    .hwdata                (hwdata),
    .hready                (hready),
    .hreadyout             (hreadyout),
    .hrdata                (hrdata),
    .hresp                 (hresp),
    .irq                   (irq),
    .core_clk              (core_clk),
    .core_rst_n            (top_rst_n),
    .core_port_enable      (core_port_enable),
    .lanes                 (8'(LANES)),
    .cfg_epsilon           (cfg_epsilon),
    .cfg_weights           (cfg_weights),
    .cfg_min_neighbors     (cfg_min_neighbors),
    .stat_busy             (stat_busy),
    .stat_frame_done       (stat_frame_done),
    .stat_overflow         (stat_overflow),
    .stat_detections       (stat_detections),
    .stat_clusters         (stat_clusters),
    .stat_matrix_cycles    (stat_matrix_cycles),
    .stat_expansion_cycles (stat_expansion_cycles),
    .stat_bist_done        (stat_bist_done),
    .stat_bist_fail        (stat_bist_fail),
    .stat_bist_result      (stat_bist_result)
  );

  // ==========================================================================
  // Detection stream and frame control
  // ==========================================================================

  logic        load_valid;
  logic [9:0]  load_index;
  logic [63:0] load_data;
  logic [25:0] frame_epsilon;
  logic [31:0] frame_weights;
  logic [10:0] frame_min_neighbors;
  logic [10:0] frame_count;
  logic        matrix_go;
  logic        frame_idle;
  logic        matrix_final;
  logic        label_presented;
  logic        label_last_accepted;
  logic [15:0] label_max;

  dbc_frame_control u_frame_control (
    .core_clk              (core_clk),
    .core_rst_n            (top_rst_n),
    .port_enable           (core_port_enable),
    .ports_open            (ports_open),
    .bist_mode             (bist_mode),
    .s_axis_tdata          (s_axis_tdata),
    .s_axis_tvalid         (s_axis_tvalid),
    .s_axis_tlast          (s_axis_tlast),
    .s_axis_tready         (s_axis_tready),
    .cfg_epsilon           (cfg_epsilon),
    .cfg_weights           (cfg_weights),
    .cfg_min_neighbors     (cfg_min_neighbors),
    .load_valid            (load_valid),
    .load_index            (load_index),
    .load_data             (load_data),
    .frame_epsilon         (frame_epsilon),
    .frame_weights         (frame_weights),
    .frame_min_neighbors   (frame_min_neighbors),
    .frame_count           (frame_count),
    .matrix_go             (matrix_go),
    .frame_idle            (frame_idle),
    .matrix_final          (matrix_final),
    .label_presented       (label_presented),
    .label_last_accepted   (label_last_accepted),
    .label_max             (label_max),
    .stat_busy             (stat_busy),
    .stat_frame_done       (stat_frame_done),
    .stat_overflow         (stat_overflow),
    .stat_detections       (stat_detections),
    .stat_clusters         (stat_clusters),
    .stat_matrix_cycles    (stat_matrix_cycles),
    .stat_expansion_cycles (stat_expansion_cycles)
  );

  // ==========================================================================
  // Detection list and matrix sequencer
  // ==========================================================================

  logic [3:0]       read_enable;
  logic [7:0]       read_address;
  logic [3:0][63:0] read_data;
  logic             column_valid;
  logic [1:0]       column_op;
  logic             column_first;
  logic             column_last;
  logic [9:0]       column_index;
  logic             column_final;
  logic             list_bist_start_low;
  logic             list_bist_start_high;
  logic             list_bist_done_low;
  logic             list_bist_done_high;
  logic [3:0]       list_bist_fail;

  dbc_matrix_sequencer #(
    .LANES (LANES)
  ) u_matrix_sequencer (
    .core_clk     (core_clk),
    .core_rst_n   (top_rst_n),
    .matrix_go    (matrix_go),
    .frame_count  (frame_count),
    .read_enable  (read_enable),
    .read_address (read_address),
    .column_valid (column_valid),
    .column_op    (column_op),
    .column_first (column_first),
    .column_last  (column_last),
    .column_index (column_index),
    .column_final (column_final)
  );

  dbc_detection_list u_detection_list (
    .core_clk        (core_clk),
    .core_rst_n      (top_rst_n),
    .load_valid      (load_valid),
    .load_index      (load_index),
    .load_data       (load_data),
    .read_enable     (read_enable),
    .read_address    (read_address),
    .read_data       (read_data),
    .bist_start_low  (list_bist_start_low),
    .bist_start_high (list_bist_start_high),
    .bist_done_low   (list_bist_done_low),
    .bist_done_high  (list_bist_done_high),
    .bist_fail       (list_bist_fail)
  );

  // ==========================================================================
  // Broadcast to the partitions
  // ==========================================================================

  logic [3:0]       bcast_valid;
  logic [3:0][1:0]  bcast_op;
  logic [3:0]       bcast_first;
  logic [3:0]       bcast_last;
  logic [3:0][9:0]  bcast_index;
  logic [3:0][63:0] bcast_data;
  logic [3:0][25:0] tile_epsilon;
  logic [3:0][31:0] tile_weights;
  logic [3:0][10:0] tile_min_neighbors;
  logic [3:0][10:0] tile_count;
  logic             frame_start;
  logic [10:0]      frame_start_count;

  dbc_broadcast u_broadcast (
    .core_clk            (core_clk),
    .core_rst_n          (top_rst_n),
    .load_valid          (load_valid),
    .load_index          (load_index),
    .load_data           (load_data),
    .column_valid        (column_valid),
    .column_op           (column_op),
    .column_first        (column_first),
    .column_last         (column_last),
    .column_index        (column_index),
    .column_final        (column_final),
    .read_data           (read_data),
    .frame_epsilon       (frame_epsilon),
    .frame_weights       (frame_weights),
    .frame_min_neighbors (frame_min_neighbors),
    .frame_count         (frame_count),
    .bcast_valid         (bcast_valid),
    .bcast_op            (bcast_op),
    .bcast_first         (bcast_first),
    .bcast_last          (bcast_last),
    .bcast_index         (bcast_index),
    .bcast_data          (bcast_data),
    .cfg_epsilon         (tile_epsilon),
    .cfg_weights         (tile_weights),
    .cfg_min_neighbors   (tile_min_neighbors),
    .cfg_count           (tile_count),
    .frame_start         (frame_start),
    .frame_start_count   (frame_start_count),
    .matrix_final        (matrix_final)
  );

  // ==========================================================================
  // Tiles
  // ==========================================================================

  // Index order is west far, west near, east near, east far. Each near tile
  // takes its far neighbour's row output as chain input.
  logic [3:0][1023:0] row_out_data;
  logic [3:0]         row_out_type;
  logic [3:0][1:0]    row_out_valid;
  logic [3:0][1023:0] chain_in_data;
  logic [3:0]         chain_in_type;
  logic [3:0][1:0]    chain_in_valid;
  logic [1023:0]      frontier_bits;
  logic [3:0]         frontier_valid;
  logic [3:0]         tile_idle;
  logic [3:0]         tile_matrix_done;
  logic [3:0]         tile_bist_start;
  logic [3:0]         tile_bist_done;
  logic [3:0][8:0]    tile_bist_fail;
  logic [3:0][7:0]    tile_scan_out;

  assign chain_in_data[0]  = '0;
  assign chain_in_type[0]  = 1'b0;
  assign chain_in_valid[0] = 2'b00;
  assign chain_in_data[1]  = row_out_data[0];
  assign chain_in_type[1]  = row_out_type[0];
  assign chain_in_valid[1] = row_out_valid[0];
  assign chain_in_data[2]  = row_out_data[3];
  assign chain_in_type[2]  = row_out_type[3];
  assign chain_in_valid[2] = row_out_valid[3];
  assign chain_in_data[3]  = '0;
  assign chain_in_type[3]  = 1'b0;
  assign chain_in_valid[3] = 2'b00;

  dbc_tile u_tile_west_far (
    .core_clk           (core_clk),
    .core_rst_n         (tile_rst_n[0]),
    .tile_index         (2'd0),
    .bcast_valid        (bcast_valid[0]),
    .bcast_op           (bcast_op[0]),
    .bcast_first        (bcast_first[0]),
    .bcast_last         (bcast_last[0]),
    .bcast_index        (bcast_index[0]),
    .bcast_data         (bcast_data[0]),
    .cfg_epsilon        (tile_epsilon[0]),
    .cfg_weights        (tile_weights[0]),
    .cfg_min_neighbors  (tile_min_neighbors[0]),
    .cfg_count          (tile_count[0]),
    .chain_in_data      (chain_in_data[0]),
    .chain_in_type      (chain_in_type[0]),
    .chain_in_valid     (chain_in_valid[0]),
    .row_out_data       (row_out_data[0]),
    .row_out_type       (row_out_type[0]),
    .row_out_valid      (row_out_valid[0]),
    .frontier_bits      (frontier_bits[0 +: 256]),
    .frontier_valid     (frontier_valid[0]),
    .status_idle        (tile_idle[0]),
    .status_matrix_done (tile_matrix_done[0]),
    .bist_start         (tile_bist_start[0]),
    .bist_done          (tile_bist_done[0]),
    .bist_fail          (tile_bist_fail[0]),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in[7:0]),
    .scan_out           (tile_scan_out[0])
  );

  dbc_tile u_tile_west_near (
    .core_clk           (core_clk),
    .core_rst_n         (tile_rst_n[1]),
    .tile_index         (2'd1),
    .bcast_valid        (bcast_valid[1]),
    .bcast_op           (bcast_op[1]),
    .bcast_first        (bcast_first[1]),
    .bcast_last         (bcast_last[1]),
    .bcast_index        (bcast_index[1]),
    .bcast_data         (bcast_data[1]),
    .cfg_epsilon        (tile_epsilon[1]),
    .cfg_weights        (tile_weights[1]),
    .cfg_min_neighbors  (tile_min_neighbors[1]),
    .cfg_count          (tile_count[1]),
    .chain_in_data      (chain_in_data[1]),
    .chain_in_type      (chain_in_type[1]),
    .chain_in_valid     (chain_in_valid[1]),
    .row_out_data       (row_out_data[1]),
    .row_out_type       (row_out_type[1]),
    .row_out_valid      (row_out_valid[1]),
    .frontier_bits      (frontier_bits[256 +: 256]),
    .frontier_valid     (frontier_valid[1]),
    .status_idle        (tile_idle[1]),
    .status_matrix_done (tile_matrix_done[1]),
    .bist_start         (tile_bist_start[1]),
    .bist_done          (tile_bist_done[1]),
    .bist_fail          (tile_bist_fail[1]),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in[15:8]),
    .scan_out           (tile_scan_out[1])
  );

  dbc_tile u_tile_east_near (
    .core_clk           (core_clk),
    .core_rst_n         (tile_rst_n[2]),
    .tile_index         (2'd2),
    .bcast_valid        (bcast_valid[2]),
    .bcast_op           (bcast_op[2]),
    .bcast_first        (bcast_first[2]),
    .bcast_last         (bcast_last[2]),
    .bcast_index        (bcast_index[2]),
    .bcast_data         (bcast_data[2]),
    .cfg_epsilon        (tile_epsilon[2]),
    .cfg_weights        (tile_weights[2]),
    .cfg_min_neighbors  (tile_min_neighbors[2]),
    .cfg_count          (tile_count[2]),
    .chain_in_data      (chain_in_data[2]),
    .chain_in_type      (chain_in_type[2]),
    .chain_in_valid     (chain_in_valid[2]),
    .row_out_data       (row_out_data[2]),
    .row_out_type       (row_out_type[2]),
    .row_out_valid      (row_out_valid[2]),
    .frontier_bits      (frontier_bits[512 +: 256]),
    .frontier_valid     (frontier_valid[2]),
    .status_idle        (tile_idle[2]),
    .status_matrix_done (tile_matrix_done[2]),
    .bist_start         (tile_bist_start[2]),
    .bist_done          (tile_bist_done[2]),
    .bist_fail          (tile_bist_fail[2]),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in[23:16]),
    .scan_out           (tile_scan_out[2])
  );

  dbc_tile u_tile_east_far (
    .core_clk           (core_clk),
    .core_rst_n         (tile_rst_n[3]),
    .tile_index         (2'd3),
    .bcast_valid        (bcast_valid[3]),
    .bcast_op           (bcast_op[3]),
    .bcast_first        (bcast_first[3]),
    .bcast_last         (bcast_last[3]),
    .bcast_index        (bcast_index[3]),
    .bcast_data         (bcast_data[3]),
    .cfg_epsilon        (tile_epsilon[3]),
    .cfg_weights        (tile_weights[3]),
    .cfg_min_neighbors  (tile_min_neighbors[3]),
    .cfg_count          (tile_count[3]),
    .chain_in_data      (chain_in_data[3]),
    .chain_in_type      (chain_in_type[3]),
    .chain_in_valid     (chain_in_valid[3]),
    .row_out_data       (row_out_data[3]),
    .row_out_type       (row_out_type[3]),
    .row_out_valid      (row_out_valid[3]),
    .frontier_bits      (frontier_bits[768 +: 256]),
    .frontier_valid     (frontier_valid[3]),
    .status_idle        (tile_idle[3]),
    .status_matrix_done (tile_matrix_done[3]),
    .bist_start         (tile_bist_start[3]),
    .bist_done          (tile_bist_done[3]),
    .bist_fail          (tile_bist_fail[3]),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in[31:24]),
    .scan_out           (tile_scan_out[3])
  );

  // ==========================================================================
  // Propagation partition
  // ==========================================================================

  logic        label_valid;
  logic [15:0] label_value;
  logic [9:0]  label_index;
  logic        label_last;
  logic        label_credit;
  logic        propagation_bist_start;
  logic        propagation_bist_done;
  logic        propagation_bist_fail;
  logic [7:0]  propagation_scan_out;

  dbc_propagation u_propagation (
    .core_clk         (core_clk),
    .core_rst_n       (propagation_rst_n),
    .frame_start      (frame_start),
    .cfg_count        (frame_start_count),
    .chain0_data      (row_out_data[1]),
    .chain0_type      (row_out_type[1]),
    .chain0_valid     (row_out_valid[1]),
    .chain1_data      (row_out_data[2]),
    .chain1_type      (row_out_type[2]),
    .chain1_valid     (row_out_valid[2]),
    .frontier_bits    (frontier_bits),
    .frontier_valid   (frontier_valid),
    .tile_idle        (tile_idle),
    .tile_matrix_done (tile_matrix_done),
    .label_valid      (label_valid),
    .label_value      (label_value),
    .label_index      (label_index),
    .label_last       (label_last),
    .label_credit     (label_credit),
    .bist_start       (propagation_bist_start),
    .bist_done        (propagation_bist_done),
    .bist_fail        (propagation_bist_fail),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[39:32]),
    .scan_out         (propagation_scan_out)
  );

  // ==========================================================================
  // Label stream
  // ==========================================================================

  dbc_label_output u_label_output (
    .core_clk            (core_clk),
    .core_rst_n          (top_rst_n),
    .port_enable         (core_port_enable),
    .frame_begin         (matrix_go),
    .label_valid         (label_valid),
    .label_value         (label_value),
    .label_index         (label_index),
    .label_last          (label_last),
    .label_credit        (label_credit),
    .m_axis_tdata        (m_axis_tdata),
    .m_axis_tvalid       (m_axis_tvalid),
    .m_axis_tlast        (m_axis_tlast),
    .m_axis_tready       (m_axis_tready),
    .label_presented     (label_presented),
    .label_last_accepted (label_last_accepted),
    .label_max           (label_max)
  );

  // ==========================================================================
  // Memory BIST
  // ==========================================================================

  dbc_bist_controller u_bist_controller (
    .core_clk               (core_clk),
    .core_rst_n             (top_rst_n),
    .port_enable            (core_port_enable),
    .ports_open             (ports_open),
    .bist_mode              (bist_mode),
    .frame_idle             (frame_idle),
    .bist_start             (bist_start),
    .bist_done              (bist_done),
    .bist_fail              (bist_fail),
    .tile_bist_start        (tile_bist_start),
    .tile_bist_done         (tile_bist_done),
    .tile_bist_fail         (tile_bist_fail),
    .propagation_bist_start (propagation_bist_start),
    .propagation_bist_done  (propagation_bist_done),
    .propagation_bist_fail  (propagation_bist_fail),
    .list_bist_start_low    (list_bist_start_low),
    .list_bist_start_high   (list_bist_start_high),
    .list_bist_done_low     (list_bist_done_low),
    .list_bist_done_high    (list_bist_done_high),
    .list_bist_fail         (list_bist_fail),
    .stat_bist_done         (stat_bist_done),
    .stat_bist_fail         (stat_bist_fail),
    .stat_bist_result       (stat_bist_result)
  );

  // ==========================================================================
  // Scan outputs
  // ==========================================================================

  // The top's own chains (bits 40 to 43) are stitched by the flow, so their
  // outputs are tied low here.
  logic [43:0] chain_out;

  assign chain_out = {4'b0000, propagation_scan_out, tile_scan_out[3], tile_scan_out[2], tile_scan_out[1], tile_scan_out[0]};
  assign scan_out  = chain_out & {44{scan_en}};

endmodule
