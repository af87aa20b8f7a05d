# ============================================================================
# eco_0_flow_judge.tcl : the flow's ECO judged again at the top, pin by pin
# ============================================================================

# The flow's judge (eco_judge.tcl, shared by every level) keeps its ECO when
# no more pins break the slew or capacitance limits than on the routed
# database. At the top, whose long wires sit near the slew limit, that count
# can hide a miss moved to a new pin (eco_procs.tcl). When the flow kept
# its ECO, each pin over a limit in its result (the judge's report, from the
# judge's own extraction) is compared here with the same pin on the routed
# database (the extraction that eco_extract.tcl wrote), and the routed
# database becomes the base of the top's own steps if any pin is worse.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(DBC_FLOW)/common/eco_figures.tcl
source $::env(DBC_FLOW)/dbc_top/eco_procs.tcl

set results $::env(RESULTS_DIR)
if {![catch {exec cmp -s $results/6_1_base.odb $results/5_route.odb}]} {
  utl::info FLW 874 "The flow's judge kept the routed database: no ECO result to judge pin by pin."
} else {
  # The ECO result's misses, as the flow's judge reported and counted them
  set handle [open $::env(REPORTS_DIR)/6_eco_judge.rpt]
  set result [dbc_violators_parse [read $handle]]
  close $handle
  set handle [open $::env(LOG_DIR)/6_eco_judge.log]
  set log [read $handle]
  close $handle
  if {![regexp {6_1_fill: setup WNS .* (\d+) slew and\s+(\d+) capacitance violations} $log -> slew capacitance]} {
    utl::error FLW 875 "No figures of the ECO result in 6_eco_judge.log."
  }
  dbc_violators_count $result $slew $capacitance 6_eco_judge.rpt

  dbc_eco_load 5_route
  foreach corner {slow fast} {
    read_spef -corner $corner $results/5_route_judge.spef
  }
  set_propagated_clock [all_clocks]
  dbc_eco_func
  set routed [dbc_violators]

  set worse [dbc_violators_worse $routed $result]
  foreach entry $worse {
    lassign $entry kind pin after before
    utl::warn FLW 876 "Flow ECO: $kind at $pin, slack $after against $before on the routed database."
  }
  if {[llength $worse]} {
    utl::warn FLW 877 "[llength $worse] pins worse after the flow's ECO: the routed database is the base."
    file copy -force $results/5_route.odb $results/6_1_base.odb
    file copy -force $results/5_route.sdc $results/6_1_base.sdc
  } else {
    utl::info FLW 878 "Flow ECO kept: no pin over a limit is worse than on the routed database."
  }
}
