# ============================================================================
# config.mk : propagation partition settings
# ============================================================================

export DESIGN_NAME            = dbc_propagation
export DESIGN_NICKNAME        = dbc_propagation

include $(DBC_ROOT)/flow/common/platform.mk
include $(DBC_ROOT)/flow/common/partition.mk

export VERILOG_FILES         ?= $(sort $(wildcard $(DBC_ROOT)/rtl/common/*.sv)) \
                                $(sort $(wildcard $(DBC_ROOT)/rtl/propagation/*.sv))

# ============================================================================
# Floorplan
# ============================================================================

# Placed cell area over synthesized cell area, measured at the first
# placement. The partition is wire-bound, hence the lower utilization.
export DBC_PLACE_GROWTH       = 1.17
export DBC_UTILIZATION        = 0.46
export DBC_ASPECT             = 0.5
# 1:2 within the die area goal: 89.424 x 177.12 um, 15,839 um2. A core
# of 84.672 um (run P11) gave an aspect of 0.490, just outside 0.50 +/- 2%.
export DBC_CORE_SIZE          = 85.104 172.8
export FOOTPRINT_TCL          = $(DBC_FLOW)/dbc_propagation/pins.tcl
export MACRO_PLACEMENT_TCL    = $(DBC_FLOW)/dbc_propagation/macros.tcl

# ============================================================================
# Placement
# ============================================================================

export PLACE_DENSITY          = 0.55
