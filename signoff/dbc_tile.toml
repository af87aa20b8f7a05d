# ============================================================================
# dbc_tile.toml : distance tile sign-off configuration
# ============================================================================

include = "signoff/dbc_tile.limits.toml"
design  = "designs/dbc_tile.json"

[files]
synth = "build/dbc_tile/results/1_2_yosys.v"
odb   = "build/dbc_tile/results/6_final.odb"
gds   = "build/dbc_tile/results/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/dbc_tile.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dbc_tile.shift.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/dbc_tile.bist.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Frontier and status nets of a far tile pass over the near tile, so the
# tile keeps 25% of the period on them.
[[timing.port]]
name       = ["frontier_*", "status_*"]
input_pct  = [0.0, 75.0]
output_pct = [0.0, 75.0]

# Every other port keeps 40% inside the tile.
[[timing.port]]
name       = "*"
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 10
input_pct  = [0.0, 60.0]
output_pct = [0.0, 60.0]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow replaces flops by scan flops and stitches the chains, and the RTL ties scan_out low"

# ----------------------------------------------------------------------------
# Unread inputs
# ----------------------------------------------------------------------------

# Bit 1 of a tile's chain_in_valid would flag a word that came from beyond
# the tile at its far side. Only near tiles receive a chain, from a far tile
# whose own chain input the top ties to 0 (specification, sections 5.3 and
# 6.2), so the bit is always 0 and the chain register keeps only the far
# tile's own-row bit. The tile has no reset synchronizer: its reset comes
# registered from the top (specification, section 9.2), so test_mode, which
# holds the synchronizers out of reset, has nothing to hold in the tile. Both
# ports stand for the tile's port list in the specification, section 5.3.
[[allow]]
what   = "unread_input"
names  = ["chain_in_valid[1]", "test_mode"]
reason = "chain_in_valid[1] is always 0 (far tiles' chain input tied to 0 at the top); the tile has no reset synchronizer for test_mode to hold"

# ----------------------------------------------------------------------------
# Memory fault bench
# ----------------------------------------------------------------------------

# The testbench with a stuck-at cell bound into every SRAM model. It is a
# bench of its own because the design's bench may not reach inside the
# design.
[[extra_bench]]
top       = "dbc_tb"
plusargs  = ["+test=bist_fault"]
timescale = "1ns/1ps"
files     = [
  "rtl/propagation/dbc_frontier_merge.sv",
  "rtl/propagation/dbc_label_store.sv",
  "rtl/propagation/dbc_lowest_index.sv",
  "rtl/propagation/dbc_outstanding_rows.sv",
  "rtl/propagation/dbc_propagation.sv",
  "rtl/propagation/dbc_seed_search.sv",
  "rtl/top/dbc_bist_controller.sv",
  "rtl/top/dbc_broadcast.sv",
  "rtl/top/dbc_core_reset_tree.sv",
  "rtl/top/dbc_detection_list.sv",
  "rtl/top/dbc_frame_control.sv",
  "rtl/top/dbc_label_output.sv",
  "rtl/top/dbc_matrix_sequencer.sv",
  "rtl/top/dbc_regs.sv",
  "rtl/top/dbc_regs_apply.sv",
  "rtl/top/dbc_regs_status.sv",
  "rtl/top/dbc_top.sv",
  "tb/dbc_tb_ahb_master.sv",
  "tb/dbc_tb_label_sink.sv",
  "tb/dbc_tb_port_monitor.sv",
  "tb/dbc_tb_stream_source.sv",
  "tb/dbc_tb_reference.sv",
  "tb/dbc_tb.sv",
  "tb/dbc_tb_fault_256x64.sv",
  "tb/dbc_tb_fault_256x128.sv",
]
