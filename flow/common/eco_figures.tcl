# ============================================================================
# eco_figures.tcl : extracted slack and electrical figures of a stage
# ============================================================================

proc dbc_eco_figures {stage} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/${stage}_judge.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/${stage}_judge.spef
  }
  set_propagated_clock [all_clocks]
  set ::clock_tree_built 1
  uplevel #0 [list source $::env(DBC_FUNC_SDC)]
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
