# ============================================================================
# config.mk : distance tile partition settings
# ============================================================================

export DESIGN_NAME            = dbc_tile
export DESIGN_NICKNAME        = dbc_tile

include $(DBC_ROOT)/flow/common/platform.mk
include $(DBC_ROOT)/flow/common/partition.mk

export VERILOG_FILES         ?= $(sort $(wildcard $(DBC_ROOT)/rtl/common/*.sv)) \
                                $(sort $(wildcard $(DBC_ROOT)/rtl/tile/*.sv))

# ============================================================================
# Floorplan
# ============================================================================

# Placed cell area over synthesized cell area, measured at the first
# placement. The die is the specification's 1.3:1 within the die area goal
# (209.088 x 159.84 um, 33,420 um2), whose utilization is about 54%.
export DBC_PLACE_GROWTH       = 1.18
export DBC_UTILIZATION        = 0.54
export DBC_ASPECT             = 1.3
export DBC_CORE_SIZE          = 204.768 155.52
export DBC_ROW_MEMORY        ?= west
export DBC_PAIR_GAP          ?= 0
export FOOTPRINT_TCL          = $(DBC_FLOW)/dbc_tile/pins.tcl
export MACRO_PLACEMENT_TCL    = $(DBC_FLOW)/dbc_tile/macros.tcl

# The M6 band, and an M5 keep-out along each SRAM's pin edge (router markers
# and LVS shorts at the mirrored slices' pin edges, run P14)
export POST_PDN_TCL           = $(DBC_FLOW)/dbc_tile/post_pdn.tcl

# No power-grid halo below the macros, so that the cell grid's M5 straps
# reach the last rail under the slice row (sign-off S9: 2.33% static drop
# on that rail under the pair of slices 1 and 2)
export DBC_MACRO_GRID_HALO    = 1.0 0.0 1.0 1.0

# ============================================================================
# Placement
# ============================================================================

export PLACE_DENSITY          = 0.62

# Hold repair to 10 ps past zero, as in P12: at 15 ps the repair after the
# tree and on global routes added 2,031 buffers on the frontier inputs, and
# the global route after it did not finish in an hour (run P13)
export HOLD_SLACK_MARGIN      = 10

# ============================================================================
# Routing
# ============================================================================

# The detailed router brought P9 from 16,145 violations after its first pass
# to 7 after its tenth, at SRAM pin edges in the slice channels, and then took
# about 7 minutes an iteration without clearing them. It stops after the
# twelfth, so that a run that does not converge ends.
export DETAILED_ROUTE_END_ITERATION = 12
