# ============================================================================
# post_cts.tcl : port budgets on the built tree, then timing repair
# ============================================================================

# Port delays count from the mean clock arrival at the port registers, which
# is known only once the tree is built. The flow sources this hook inside a
# procedure, so the constraints are read at global level, where they keep
# their variables.
set_propagated_clock [all_clocks]
source $::env(DBC_FLOW)/common/clock_balance.tcl
source $::env(DBC_FLOW)/common/partition_balance.tcl
set ::clock_tree_built 1
uplevel #0 [list source $::env(DBC_FLOW_SDC)]
estimate_parasitics -placement

repair_design_helper
repair_timing_helper -setup -max_buffer_percent 30

# Hold buffers
# The don't-use list bars every xp cell, and with them the delay cells
# HB1xp67 to HB4xp67. These are freed for the hold repair alone, where one
# delay cell does the work of several buffers on the scan paths. Freed for
# the slew and setup repair as well, they served there as slow buffers
# (sign-off S13: u_merge/load_slew13672, an HB1xp67 of 136 ps, on the
# propagation partition's worst setup path).
set hold_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
unset_dont_use $hold_cells
repair_timing_helper -hold -max_buffer_percent 30
set_dont_use $hold_cells
detailed_placement
check_placement -verbose
