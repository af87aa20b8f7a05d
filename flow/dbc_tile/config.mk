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
# placement. The outline follows from it at the target utilization.
export DBC_PLACE_GROWTH       = 1.18
# The row memory shares the north row with the slices. At an aspect of 1.3
# that left pin channels of 8.6 um, in which global routing overflowed, so
# the tile is wider and keeps channels of about 14 um.
export DBC_UTILIZATION        = 0.52
export DBC_ASPECT             = 1.6
export FOOTPRINT_TCL          = $(DBC_FLOW)/dbc_tile/pins.tcl
export MACRO_PLACEMENT_TCL    = $(DBC_FLOW)/dbc_tile/macros.tcl

# ============================================================================
# Placement
# ============================================================================

export PLACE_DENSITY          = 0.62

# ============================================================================
# Routing
# ============================================================================

# Global routing ends with two gcells in the slice channels at an overflow
# of 1, where macro pins leave no horizontal track (100 congestion
# iterations did not clear them). The detailed router takes them.
export DBC_GRT_ARGS           = -allow_congestion

# The detailed router brought the tile from 16,145 violations after its first
# pass to 7 after its tenth, at SRAM pin edges in the slice channels, and then
# took about 7 minutes an iteration without clearing them. It stops after the
# eighth, and the ECO's router takes the rest.
export DETAILED_ROUTE_END_ITERATION = 8

# With those two gcells, the incremental global route after the repair that
# follows it ran for over 12 minutes on one core without ending. The tile
# skips that repair, and the ECO on the routed database takes its place.
export SKIP_INCREMENTAL_REPAIR = 1
