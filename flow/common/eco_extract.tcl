# ============================================================================
# eco_extract.tcl : parasitics of the routed database for the ECO
# ============================================================================

# The extraction runs in a session of its own. Run in the ECO's session
# ahead of the repairs, it left the detailed router with broken connections
# on untouched nets (checkConnectivity break on 2,161 nets of the
# propagation partition, then a crash).
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(DBC_FLOW)/common/eco_figures.tcl
dbc_eco_load 5_route
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_eco_route.spef

# Figures the ECO's result is judged against
set handle [open $::env(RESULTS_DIR)/5_route_figures.txt w]
puts $handle [dbc_eco_figures 5_route]
close $handle
