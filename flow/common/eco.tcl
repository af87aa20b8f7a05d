# ============================================================================
# eco.tcl : last slew, setup and hold repairs on the routed database
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set_propagated_clock [all_clocks]

# The sign-off's functional constraints, which hold the test ports. The
# flow's own constraints leave scan_en free, and at the top its paths across
# the die drew rebuffer chains that no sign-off mode needs.
set ::clock_tree_built 1
uplevel #0 [list source $::env(DBC_FUNC_SDC)]

proc dbc_report {label} {
  utl::info FLW 985 [format "%s: setup WNS %.1f ps at slow, hold WNS %.1f ps at fast." $label \
    [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast]]
  report_check_types -max_slew -max_capacitance -violators
}
dbc_report "Routed"

# Connections before the repair
# A net whose pins or cells change loses its wires, so that the router
# routes it again.
proc dbc_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]/[[$inst getMaster] getName]"
  }
  return [lsort $pins]
}
set before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before [$net getName] [dbc_signature $net]
  }
}

# Repairs
remove_fillers
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_last_gasp
repair_timing -hold -hold_margin 5 -max_buffer_percent 10
detailed_placement
check_placement

set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [dbc_signature $net]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
}
utl::info FLW 986 "$touched nets rerouted by the ECO."
global_route -end_incremental

# Routing
# The same detailed router settings as the routing stage
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

estimate_parasitics -global_routing
dbc_report "After the ECO, with global-route estimates"
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
