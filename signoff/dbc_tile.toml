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
# tile keeps 30% of the period on them.
[[timing.port]]
name       = ["frontier_*", "status_*"]
input_pct  = [0.0, 70.0]
output_pct = [0.0, 70.0]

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
