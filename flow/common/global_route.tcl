# ============================================================================
# global_route.tcl : global route that may leave blocked gcells congested
# ============================================================================

# The flow's own step ends every incremental route with a congestion check
# that cannot be relaxed, and stops on the tile's two blocked channel gcells.
# This step routes once, repairs nothing, and leaves the repair to the ECO,
# which reads the extracted parasitics of the routed tile. A repair here on
# global-route parasitics reroutes each changed net incrementally, and on
# the tile its repair_design had done 8,000 of 43,492 nets after 12 minutes
# on one core, so it was stopped.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc

pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
