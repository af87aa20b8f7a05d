# ============================================================================
# post_cts.tcl : port budgets on the built tree, then timing repair
# ============================================================================

# Port delays count from the mean clock arrival at the port registers, which
# is known only once the tree is built.
set ::clock_tree_built 1
source $::env(DBC_FLOW_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
