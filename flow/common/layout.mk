# ============================================================================
# layout.mk : clock tree, routing and finishing settings
# ============================================================================

# ============================================================================
# Clock tree
# ============================================================================

export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(DBC_FLOW)/common/post_cts.tcl
export CTS_BUF_LIST           = BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
# Hold repair aims 15 ps past zero (10 left -8.0 ps at FF in the tile, S12)
export HOLD_SLACK_MARGIN      = 15
export DBC_BALANCE_CELL       = BUFx4_ASAP7_75t_L
export DBC_BALANCE_STEP       = 22

# ============================================================================
# Routing and finishing
# ============================================================================

export GLOBAL_ROUTE_ARGS      = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose $(DBC_GRT_ARGS)
export TYPICAL_LIB_FILES      = $(TC_NLDM_LIB_FILES) $(DBC_MACRO_LIBS) $(DBC_TYPICAL_VIEWS)

# ============================================================================
# Placement
# ============================================================================

# Levels whose port buffers move to their pins after global placement
# (port_buffers.tcl). None: the tile's chain pins, with their 2,061
# buffers beside them, overfilled M4 there after the hold repair (run P13c),
# as the propagation partition's corner did (run P13).
export DBC_PORT_BUFFER_LEVELS =

