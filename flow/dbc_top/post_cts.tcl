# ============================================================================
# post_cts.tcl : the top's clock leaves split, then the shared steps
# ============================================================================

source $::env(DBC_FLOW)/dbc_top/leaf_split.tcl
source $::env(DBC_FLOW)/common/post_cts.tcl
