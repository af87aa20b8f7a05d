// ============================================================================
// dbc_reset_tb.sv : four-state reset check of dbc_top
// ============================================================================

`timescale 1ns/1ps

module dbc_reset_tb;

  // Reset figures
  localparam int CORE_RESET_EDGES   = 8;
  localparam int FABRIC_RESET_EDGES = 8;
  localparam int IDLE_CORE_CYCLES   = 400;

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  logic core_clk   = 1'b0;
  logic fabric_clk = 1'b0;

  always #0.5  core_clk   = ~core_clk;
  always #1.25 fabric_clk = ~fabric_clk;

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------

  logic        core_rst_n;
  logic        fabric_rst_n;
  logic [63:0] s_axis_tdata;
  logic        s_axis_tvalid;
  logic        s_axis_tlast;
  logic        s_axis_tready;
  logic [31:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        m_axis_tready;
  logic        hsel;
  logic [11:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [31:0] hwdata;
  logic        hready;
  logic        hreadyout;
  logic [31:0] hrdata;
  logic        hresp;
  logic        irq;
  logic        bist_mode;
  logic        bist_start;
  logic        bist_done;
  logic        bist_fail;
  logic        test_mode;
  logic        scan_en;
  logic [43:0] scan_in;
  logic [43:0] scan_out;

  dbc_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (fabric_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .hsel          (hsel),
    .haddr         (haddr),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .hwdata        (hwdata),
    .hready        (hready),
    .hreadyout     (hreadyout),
    .hrdata        (hrdata),
    .hresp         (hresp),
    .irq           (irq),
    .bist_mode     (bist_mode),
    .bist_start    (bist_start),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // --------------------------------------------------------------------------
  // Idle inputs
  // --------------------------------------------------------------------------

  initial begin
    s_axis_tdata  = '0;
    s_axis_tvalid = 1'b0;
    s_axis_tlast  = 1'b0;
    m_axis_tready = 1'b1;
    hsel          = 1'b0;
    haddr         = '0;
    htrans        = 2'b00;
    hwrite        = 1'b0;
    hsize         = 3'b010;
    hwdata        = '0;
    hready        = 1'b1;
    bist_mode     = 1'b0;
    bist_start    = 1'b0;
    test_mode     = 1'b0;
    scan_en       = 1'b0;
    scan_in       = '0;
  end

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  // Both resets start unknown and fall together between clock edges. Each
  // is held for its minimum length and released away from its clock edge.
  logic checking = 1'b0;
  logic core_released = 1'b0;
  logic fabric_released = 1'b0;

  initial begin
    core_rst_n = 1'bx;
    #2.3;
    core_rst_n = 1'b0;
    checking   = 1'b1;
    repeat (CORE_RESET_EDGES) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n    = 1'b1;
    core_released = 1'b1;
  end

  initial begin
    fabric_rst_n = 1'bx;
    #2.3;
    fabric_rst_n = 1'b0;
    repeat (FABRIC_RESET_EDGES) @(posedge fabric_clk);
    @(negedge fabric_clk);
    fabric_rst_n    = 1'b1;
    fabric_released = 1'b1;
  end

  // --------------------------------------------------------------------------
  // Control outputs
  // --------------------------------------------------------------------------

  // Outputs are sampled in the middle of each cycle of their own clock, from
  // the assertion of the resets to the end of the run.
  int core_samples   = 0;
  int fabric_samples = 0;
  int unknown        = 0;

  task automatic report_unknown(input string name, input string value);
    if (unknown < 20) begin
      $display("unknown %s = %s at %0.3f ns", name, value, $realtime);
    end
    unknown++;
  endtask

  always @(negedge core_clk) begin
    if (checking) begin
      core_samples++;
      if ($isunknown(s_axis_tready)) report_unknown("s_axis_tready", $sformatf("%b", s_axis_tready));
      if ($isunknown(m_axis_tvalid)) report_unknown("m_axis_tvalid", $sformatf("%b", m_axis_tvalid));
      if ($isunknown(bist_done))     report_unknown("bist_done", $sformatf("%b", bist_done));
      if ($isunknown(bist_fail))     report_unknown("bist_fail", $sformatf("%b", bist_fail));
      if ($isunknown(scan_out))      report_unknown("scan_out", $sformatf("%b", scan_out));
    end
  end

  always @(negedge fabric_clk) begin
    if (checking) begin
      fabric_samples++;
      if ($isunknown(hreadyout)) report_unknown("hreadyout", $sformatf("%b", hreadyout));
      if ($isunknown(hresp))     report_unknown("hresp", $sformatf("%b", hresp));
      if ($isunknown(irq))       report_unknown("irq", $sformatf("%b", irq));
    end
  end

  function automatic string state(input logic [63:0] value);
    return $isunknown(value) ? "unknown" : "known";
  endfunction

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------

  initial begin
    wait (core_released && fabric_released);
    repeat (IDLE_CORE_CYCLES) @(posedge core_clk);
    @(negedge core_clk);

    // Data outputs are only reported, because the interface specification
    // leaves them undefined outside a valid beat or a read data phase.
    $display("note: m_axis_tdata %s, m_axis_tlast %s, hrdata %s at the end",
             state(m_axis_tdata), state(m_axis_tlast), state(hrdata));
    $display("released: s_axis_tready %b, hreadyout %b", s_axis_tready, hreadyout);
    $display("samples: %0d core, %0d fabric, %0d unknown", core_samples, fabric_samples, unknown);

    if (unknown == 0 && s_axis_tready === 1'b1 && hreadyout === 1'b1) begin
      $display("RESET SIM PASS");
    end else begin
      $display("RESET SIM FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #5000;
    $display("RESET SIM FAIL: watchdog");
    $finish;
  end

endmodule
