# ============================================================================
# eco_1_base.tcl : figures and parasitics of the database that the top's
# pin ECO starts from
# ============================================================================

# The flow's ECO judge keeps either its result or the routed database; that
# database is copied to 6_1_base, from which the pin ECO (eco_2_pins.tcl)
# starts. Here it is extracted and timed with the sign-off's functional
# constraints, in a session of its own as eco_extract.tcl does: a first
# version extracted in the ECO's own session, and the router then started
# from 979,641 violations and stopped on a broken connection (scan_out[37]),
# where the flow's ECO, which reads a SPEF written in another session,
# starts near 5,000.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(DBC_FLOW)/common/eco_figures.tcl

dbc_eco_load 6_1_base
set base [dbc_eco_figures 6_1_base]
dict set base slow_hold [sta::worst_slack -min -corner slow]
set handle [open $::env(RESULTS_DIR)/6_1_base_figures.txt w]
puts $handle $base
close $handle
utl::info FLW 840 [format "Base: hold WNS %.1f ps at slow." [dict get $base slow_hold]]
