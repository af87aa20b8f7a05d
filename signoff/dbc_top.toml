# ============================================================================
# dbc_top.toml : top-level sign-off configuration
# ============================================================================

include = "signoff/dbc_top.limits.toml"
design  = "designs/dbc_top.json"

[files]
synth = "build/dbc_top/results/1_2_yosys.v"
odb   = "build/dbc_top/results/6_final.odb"
gds   = "build/dbc_top/results/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/dbc_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dbc_top.shift.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/dbc_top.bist.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# SRAMs of the top and, through the partitions, of every level
[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

# Hardened partitions, timed by their own views at each corner
[[macro]]
name = "dbc_tile"
lef  = "build/dbc_tile/results/dbc_tile.lef"
gds  = "build/dbc_tile/results/6_final.gds"
lib  = { SS = "build/dbc_tile/results/dbc_tile_slow.lib", TT = "build/dbc_tile/results/dbc_tile_typical.lib", FF = "build/dbc_tile/results/dbc_tile_fast.lib" }

[[macro]]
name = "dbc_propagation"
lef  = "build/dbc_propagation/results/dbc_propagation.lef"
gds  = "build/dbc_propagation/results/6_final.gds"
lib  = { SS = "build/dbc_propagation/results/dbc_propagation_slow.lib", TT = "build/dbc_propagation/results/dbc_propagation_typical.lib", FF = "build/dbc_propagation/results/dbc_propagation_fast.lib" }

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# Resets
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "fabric_rst_n"]
modes  = ["func", "bist"]
reason = "each reset is asserted asynchronously and released through the two-stage synchronizer of its own domain"

# The shift mode only shifts the chains and the crossing search leaves it
# out, so an entry of its own for the reset bypass in shift would match
# nothing. test_mode holds the synchronizer clears inactive there.

# Configuration apply, fabric to core and back
# The acknowledge register is gated by the core port enable, which falls at
# once with the core reset port and rises while the acknowledge register is
# still held in its synchronous reset, so the gate cannot glitch
# (specification, section 9.2; interface specification, section 3.1).
[[crossing]]
scheme = "reset"
from   = ["u_core_reset_sync.port_enable"]
reason = "the core port enable falls at once with the core reset port and hides the apply acknowledge; in the fabric domain it reaches only the acknowledge synchronizer's first stage"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_regs.apply_request", "u_regs.u_apply.ack_held"]
gated_by = ["u_core_reset_sync.port_enable"]
reason   = "four-phase request and acknowledge of the apply, each through a two-stage synchronizer; the acknowledge is hidden by the core port enable during a core reset"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.held_epsilon", "u_regs.held_weights", "u_regs.held_min_neighbors"]
reason = "held set, frozen while the apply is pending and copied into the core shadow on the synchronized request"

# Status and counters, core to fabric and back
[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.u_status.request", "u_regs.status_ack", "u_frame_control.stat_busy"]
reason = "four-phase request and acknowledge of the status transfer, and the busy level, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.u_status.held_*"]
reason = "held status and counters, stable while the request is high and loaded in the fabric on the synchronized request"

# Power-on clear of the status transfer: the synchronized fabric reset
# reaches the core domain, where it clears the status flags and request
# together with the core reset only (interface specification, section 1.2).
[[crossing]]
scheme = "reset"
from   = ["u_fabric_reset_sync.sync_rst_n"]
reason = "the synchronized fabric reset reaches the core domain only at the first stage of a two-stage synchronizer, whose output clears the status transfer together with the core reset"

# Static test controls (bist_mode is a core-clock input with its own budget)
[[crossing]]
scheme = "static"
from   = ["test_mode", "scan_en"]
reason = "held for a whole mode by the tester, and changed only while the engine is idle"

# ----------------------------------------------------------------------------
# Constant outputs and unread inputs
# ----------------------------------------------------------------------------

# The interface specification, sections 2.2 and 2.3: label words carry 0 in
# bits 31:26, hresp is always OKAY, and the slave ignores haddr[1:0], hsize
# and htrans[0] (a transfer is decoded on htrans[1]).
[[allow]]
what   = "constant_output"
names  = ["hresp", "m_axis_tdata[26]", "m_axis_tdata[27]", "m_axis_tdata[28]", "m_axis_tdata[29]", "m_axis_tdata[30]", "m_axis_tdata[31]"]
reason = "label word bits 31:26 are 0 and hresp is always OKAY (interface specification, sections 2.2 and 2.3)"

[[allow]]
what   = "unread_input"
names  = ["haddr[0]", "haddr[1]", "hsize", "htrans[0]"]
reason = "every transfer reads or writes a whole word and is decoded on htrans[1] (interface specification, section 2.3)"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow replaces flops by scan flops and stitches the chains, and the RTL ties the top's own scan_out bits low"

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
  "tb/dbc_tb_ahb_master.sv",
  "tb/dbc_tb_label_sink.sv",
  "tb/dbc_tb_port_monitor.sv",
  "tb/dbc_tb_stream_source.sv",
  "tb/dbc_tb_reference.sv",
  "tb/dbc_tb.sv",
  "tb/dbc_tb_fault_256x64.sv",
  "tb/dbc_tb_fault_256x128.sv",
]
