# ============================================================================
# eco_3_judge.tcl : keep the top's pin ECO only if it is no worse
# ============================================================================

# As eco_judge.tcl, against the database that the pin ECO started from
# (6_1_base, whose figures eco_1_base.tcl wrote in a session of its own): the
# result is extracted and timed with the sign-off's functional constraints,
# and the base replaces it when setup or hold (at either corner) is worse,
# when more pins break the slew or capacitance limits, or when the router
# left any marker.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(DBC_FLOW)/common/eco_figures.tcl

dbc_eco_load 6_1_fill
set eco [dbc_eco_figures 6_1_fill]
set eco_slow_hold [sta::worst_slack -min -corner slow]

set report $::env(REPORTS_DIR)/6_eco_pins_judge.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -format end > $report
report_checks -path_delay min -corner fast -fields {slew cap fanout} >> $report
report_checks -path_delay max -corner slow -group_path_count 10 -format end >> $report
report_check_types -max_slew -max_capacitance -violators >> $report

set handle [open $::env(RESULTS_DIR)/6_1_base_figures.txt]
set base [read $handle]
close $handle
foreach key {setup hold slew cap slow_hold} {
  if {![dict exists $base $key]} {
    utl::error FLW 855 "No $key figure in 6_1_base_figures.txt."
  }
}
dict set eco slow_hold $eco_slow_hold
utl::info FLW 856 [format "Pin ECO: setup %.1f ps (base %.1f), hold %.1f ps at fast (base %.1f),\
  %.1f ps at slow (base %.1f), %d slew pins (base %d), %d capacitance pins (base %d)." \
  [dict get $eco setup] [dict get $base setup] [dict get $eco hold] [dict get $base hold] \
  $eco_slow_hold [dict get $base slow_hold] [dict get $eco slew] [dict get $base slew] \
  [dict get $eco cap] [dict get $base cap]]

set worse {}
foreach figure {setup hold slow_hold} {
  set before [expr {min(0.0, [dict get $base $figure])}]
  set after [expr {min(0.0, [dict get $eco $figure])}]
  if {$after < $before - 1.0} {
    lappend worse $figure
  }
}
foreach figure {slew cap} {
  if {[dict get $eco $figure] > [dict get $base $figure]} {
    lappend worse $figure
  }
}
set drc_report $::env(REPORTS_DIR)/6_eco_pins_drc.rpt
if {![file exists $drc_report]} {
  error "No router report $drc_report"
}
set handle [open $drc_report]
set markers [regexp -all -line {^violation type:} [read $handle]]
close $handle
utl::info FLW 857 "Router markers after the pin ECO: $markers."
if {$markers > 0} {
  lappend worse markers
}
if {[llength $worse]} {
  utl::warn FLW 858 "Pin ECO worse in [join $worse {, }]: the base database is kept."
  file copy -force $::env(RESULTS_DIR)/6_1_fill.odb $::env(RESULTS_DIR)/6_eco_pins_rejected.odb
  file copy -force $::env(RESULTS_DIR)/6_1_base.odb $::env(RESULTS_DIR)/6_1_fill.odb
  file copy -force $::env(RESULTS_DIR)/6_1_base.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
} else {
  utl::info FLW 859 "Pin ECO kept: no figure is worse than the base's."
}
