# ============================================================================
# eco_1_base.tcl : figures, misses and parasitics of the database that the
# top's own ECO steps start from
# ============================================================================

# The flow's ECO judge keeps either its result or the routed database; that
# database is copied to 6_1_base (eco_0_flow_judge.tcl may put the routed
# database back), from which the top's clock-pin and pin ECOs start. Here
# it is extracted and timed with the sign-off's functional constraints, in a
# session of its own as eco_extract.tcl does: a first
# version extracted in the ECO's own session, and the router then started
# from 979,641 violations and stopped on a broken connection (scan_out[37]),
# where the flow's ECO, which reads a SPEF written in another session,
# starts near 5,000.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(DBC_FLOW)/common/eco_figures.tcl
source $::env(DBC_FLOW)/dbc_top/eco_procs.tcl

dbc_eco_load 6_1_base
set base [dbc_eco_figures 6_1_base]
dict set base slow_hold [sta::worst_slack -min -corner slow]
set handle [open $::env(RESULTS_DIR)/6_1_base_figures.txt w]
puts $handle $base
close $handle
utl::info FLW 840 [format "Base: hold WNS %.1f ps at slow." [dict get $base slow_hold]]

# Each pin over a limit, for the judge (eco_4_judge.tcl)
set violators [dbc_violators]
dbc_violators_write $violators $::env(RESULTS_DIR)/6_1_base_violators.txt
utl::info FLW 879 "Base: [dict size $violators] pins over a slew or capacitance limit written."


# Pins near the slew limit, for the pin ECO's buffers on long wires
# (eco_3_pins.tcl). The pin ECO of run T11M buffered only the seven pins
# over the limit, and wire10137/A, at 298.4 ps here, read 325.6 ps after it:
# 61 pins of that base stood within 40 ps of the limit, on long wires
# between repeaters, where the new wires and cells nearby add enough. The
# limit is lowered in this session only, which writes no constraints.
set slew_guard 40.0
set_max_transition [expr {$::env(DBC_VIEW_MAX_TRANSITION) - $slew_guard}] [current_design]
report_check_types -max_slew -violators > $::env(RESULTS_DIR)/6_1_base_slew_near.rpt
utl::info FLW 880 [format "Base: %d pins within %.0f ps of the slew limit." \
  [sta::max_slew_violation_count] $slew_guard]
