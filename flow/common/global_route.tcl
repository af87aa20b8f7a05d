# ============================================================================
# global_route.tcl : global route that may leave blocked gcells congested
# ============================================================================

# The flow's own step ends every incremental route with a congestion check
# that cannot be relaxed, and stops on the tile's two blocked channel gcells;
# with those gcells allowed, its incremental route after the repair ran for
# over 12 minutes on one core without ending. This step routes, repairs slew,
# setup and hold on the global routes, legalises, and routes again from the
# start rather than incrementally. Without the repair, the tile's lane write
# nets detoured around the slice channels and reached 1.7 ns of slew at the
# slice inputs (run P8: setup -538 ps here, -580 ps at sign-off).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc

pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Repair on the global routes
# The post-tree hook frees the hold delay cells in its own session only.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_design_helper
repair_timing_helper
detailed_placement
check_placement -verbose

# Second route of every net, on the repaired placement
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt \
  {*}$::env(GLOBAL_ROUTE_ARGS)
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
