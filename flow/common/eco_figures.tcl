# ============================================================================
# eco_figures.tcl : extracted slack and electrical figures of a stage
# ============================================================================

# A stage loaded with the constraints that the ECO times it by. A level
# with the shared flow constraints loads the stage's own SDC, and the
# functional constraints are read over it afterwards. A level with flow
# constraints of its own (the top's scan-port exceptions) loads the
# functional constraints alone: read over the top's flow constraints, they
# crashed the timer (ORD-2018 in the input delays' reference pins, run T8).
proc dbc_eco_load {stage} {
  if {$::env(DBC_FLOW_SDC) eq [file join $::env(DBC_FLOW) common flow.sdc]} {
    set ::dbc_eco_func_loaded 0
    load_design $stage.odb $stage.sdc
    return
  }
  set name ${stage}_eco_func.sdc
  set handle [open [file join $::env(RESULTS_DIR) $name] w]
  puts $handle "# Written by eco_figures.tcl: the functional constraints alone"
  puts $handle "set ::clock_tree_built 1"
  puts $handle [list source $::env(DBC_FUNC_SDC)]
  close $handle
  set ::dbc_eco_func_loaded 1
  load_design $stage.odb $name
}

# The functional constraints, unless the stage was loaded with them alone
proc dbc_eco_func {} {
  set ::clock_tree_built 1
  if {![info exists ::dbc_eco_func_loaded] || !$::dbc_eco_func_loaded} {
    uplevel #0 [list source $::env(DBC_FUNC_SDC)]
  }
}

proc dbc_eco_figures {stage} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/${stage}_judge.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/${stage}_judge.spef
  }
  set_propagated_clock [all_clocks]
  dbc_eco_func
  set figures [dict create \
    setup [sta::worst_slack -max -corner slow] \
    hold  [sta::worst_slack -min -corner fast] \
    slew  [sta::max_slew_violation_count] \
    cap   [sta::max_capacitance_violation_count]]
  utl::info FLW 995 "$stage: setup WNS [format %.1f [dict get $figures setup]] ps at slow,\
    hold WNS [format %.1f [dict get $figures hold]] ps at fast, [dict get $figures slew] slew and\
    [dict get $figures cap] capacitance violations."
  return $figures
}
