# ============================================================================
# eco_judge.tcl : keep the ECO only if extracted timing is no worse
# ============================================================================

# The ECO's repairs are judged on its own estimates, and twice (P6E, P10E)
# the next extraction showed setup worse than before it. Here the ECO's
# result and the routed database are both extracted and timed with the
# sign-off's functional constraints, each in a session of its own, and the
# routed database replaces the ECO's when any figure is worse.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(DBC_FLOW)/common/eco_figures.tcl

dbc_eco_load 6_1_fill
set eco [dbc_eco_figures 6_1_fill]

# The ECO's worst paths and slews, kept for diagnosis whatever the verdict
# (the tile's and the top's ECOs extracted far worse than they estimated,
# runs P12 and T6)
set report $::env(REPORTS_DIR)/6_eco_judge.rpt
report_checks -path_delay max -corner slow -group_path_count 10 -format end > $report
report_checks -path_delay max -corner slow -fields {slew cap fanout} >> $report
report_check_types -max_slew -max_capacitance -violators >> $report
set handle [open $::env(RESULTS_DIR)/5_route_figures.txt]
set routed [read $handle]
close $handle

# Slack counts only while it misses
set worse {}
foreach figure {setup hold} {
  set before [expr {min(0.0, [dict get $routed $figure])}]
  set after [expr {min(0.0, [dict get $eco $figure])}]
  if {$after < $before - 1.0} {
    lappend worse $figure
  }
}
foreach figure {slew cap} {
  if {[dict get $eco $figure] > [dict get $routed $figure]} {
    lappend worse $figure
  }
}
# Router markers: the flow's last report on the routed database against the
# ECO's. The tile's ECO on P14 read better on every timing figure and was
# kept, with 522 markers against the routed database's 8.
proc dbc_marker_count {report} {
  if {![file exists $report]} {
    error "No router report $report"
  }
  set handle [open $report]
  set count [regexp -all -line {^violation type:} [read $handle]]
  close $handle
  return $count
}
set routed_markers [dbc_marker_count $::env(REPORTS_DIR)/5_route_drc.rpt]
set eco_markers [dbc_marker_count $::env(REPORTS_DIR)/6_eco_drc.rpt]
utl::info FLW 998 "Router markers: $routed_markers routed, $eco_markers after the ECO."
if {$eco_markers > $routed_markers} {
  lappend worse markers
}
if {[llength $worse]} {
  utl::warn FLW 996 "ECO worse in [join $worse {, }]: the routed database is kept."
  file copy -force $::env(RESULTS_DIR)/6_1_fill.odb $::env(RESULTS_DIR)/6_eco_rejected.odb
  file copy -force $::env(RESULTS_DIR)/5_route.odb $::env(RESULTS_DIR)/6_1_fill.odb
  file copy -force $::env(RESULTS_DIR)/5_route.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
} else {
  utl::info FLW 997 "ECO kept: no figure is worse than the routed database's."
}
