# ============================================================================
# platform.mk : ASAP7 settings shared by every level
# ============================================================================

export PLATFORM               = asap7
export DBC_ROOT
export DBC_FLOW               = $(DBC_ROOT)/flow
export DBC_FLOW_SDC           = $(DBC_FLOW)/common/flow.sdc
export DBC_FUNC_SDC          ?= $(DBC_ROOT)/constraints/$(DESIGN_NAME).func.sdc
export SDC_FILE               = $(DBC_FLOW_SDC)

# ============================================================================
# Synthesis
# ============================================================================

export SYNTH_HDL_FRONTEND     = slang
export SYNTH_HIERARCHICAL     = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export CORNER                 = WC
export ASAP7_USE_VT           = LVT RVT SLVT
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
export ABC_AREA               = 0
export ABC_CLOCK_PERIOD_IN_PS = 1000

# ============================================================================
# Corners
# ============================================================================

export CORNERS                = slow fast
export SLOW_LIB_FILES         = $(WC_NLDM_LIB_FILES) $(DBC_MACRO_LIBS) $(DBC_SLOW_VIEWS)
export FAST_LIB_FILES         = $(BC_NLDM_LIB_FILES) $(DBC_MACRO_LIBS) $(DBC_FAST_VIEWS)

# ============================================================================
# Floorplan
# ============================================================================

export DBC_OUTLINE_TCL        = $(DBC_FLOW)/common/outline.tcl
export PRE_FLOORPLAN_TCL      = $(DBC_OUTLINE_TCL)
export POST_FLOORPLAN_TCL     = $(DBC_FLOW)/common/scan_replace.tcl
export MACRO_ROWS_HALO_X      = 1.0
export MACRO_ROWS_HALO_Y      = 1.0
export TNS_END_PERCENT        = 100

# ============================================================================
# Placement
# ============================================================================

export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(DBC_FLOW)/common/global_place_post.tcl
# Repair aims 10 ps past zero: the routed partitions' sign-offs read 3 to
# 7 ps worse than the flow's last estimate (S12 -6.7 ps, S13 -3.2 ps).
export SETUP_SLACK_MARGIN     = 10

# Stages after placement
include $(DBC_FLOW)/common/layout.mk
