# ============================================================================
# dbc_propagation.toml : propagation partition sign-off configuration
# ============================================================================

include = "signoff/dbc_propagation.limits.toml"
design  = "designs/dbc_propagation.json"

[files]
synth = "build/dbc_propagation/results/1_2_yosys.v"
odb   = "build/dbc_propagation/results/6_final.odb"
gds   = "build/dbc_propagation/results/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/dbc_propagation.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dbc_propagation.shift.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/dbc_propagation.bist.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

# The tiles around the partition in the top-level bench hold this macro
[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Frontier and status nets of the far tiles pass over the near tiles, so
# the partition keeps 25% of the period on them.
[[timing.port]]
name       = ["frontier_*", "tile_*"]
input_pct  = [0.0, 75.0]
output_pct = [0.0, 75.0]

# Every other port keeps 40% inside the partition.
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
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the partition has no reset synchronizer or other logic that test mode switches; the port keeps the partitions' test interfaces alike"

# ----------------------------------------------------------------------------
# Registers that synthesis renamed
# ----------------------------------------------------------------------------

[[retimed]]
registers = ["u_east_rows.group_sum_q*", "u_west_rows.group_sum_q*", "u_east_rows.total_q*", "u_west_rows.total_q*"]
reason    = "Yosys maps each 16-entry group-sum array to one 96-bit register under the name of entry 0, so the array and the total that it feeds are compared by the random runs"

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
  "rtl/tile/dbc_tile.sv",
  "rtl/tile/dbc_tile_chain.sv",
  "rtl/tile/dbc_tile_frontier.sv",
  "rtl/tile/dbc_tile_lane.sv",
  "rtl/tile/dbc_tile_rows.sv",
  "rtl/tile/dbc_tile_slices.sv",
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
