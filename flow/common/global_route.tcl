# ============================================================================
# global_route.tcl : global route, repair, and a fresh global route
# ============================================================================

# The flow's own step reroutes the nets that its repair changed
# incrementally. On the tile that incremental route did not end: twice it
# ran for more than 40 minutes on one core after the hold repair of the
# frontier inputs (runs P13 and P13b), where a fresh global route of the
# repaired tile took 49 s. So the repair reads the first route's
# parasitics, and every net is then routed again from scratch.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
set_dont_use $::env(DONT_USE_CELLS)

pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Repair on the first route
repair_design_helper
repair_timing_helper
detailed_placement
check_placement -verbose

# Route again
# A gcell or two that the repaired placement overfills is left to the
# detailed router, and its overflow is logged.
set report $::env(REPORTS_DIR)/congestion_post_repair.rpt
if {[catch {global_route -congestion_report_file $report {*}$::env(GLOBAL_ROUTE_ARGS)} message]} {
  utl::warn FLW 977 "Global route after repair: $message. Routed again with the congestion left."
  global_route -congestion_report_file $report -allow_congestion {*}$::env(GLOBAL_ROUTE_ARGS)
}
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
