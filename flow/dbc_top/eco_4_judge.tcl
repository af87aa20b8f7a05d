# ============================================================================
# eco_4_judge.tcl : keep the top's own ECO steps only if they are no worse
# ============================================================================

# As eco_judge.tcl, against the database that the top's steps started from
# (6_1_base, whose figures and misses eco_1_base.tcl wrote in a session of
# its own): the result of the clock-pin and pin ECOs is extracted and timed
# with the sign-off's functional constraints, and the base replaces it when
# setup or hold (at either corner) is worse, when any pin over the slew or
# capacitance limit was not over it in the base or is further over it than
# there, or when the router left any marker. The pin ECO of run T11M was
# kept by a count of slew pins (1 against 7) with a new pin over the limit.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(DBC_FLOW)/common/eco_figures.tcl
source $::env(DBC_FLOW)/dbc_top/eco_procs.tcl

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
# Pin by pin
set base_violators [dbc_violators_read $::env(RESULTS_DIR)/6_1_base_violators.txt]
set eco_violators [dbc_violators]
set worse_pins [dbc_violators_worse $base_violators $eco_violators]
foreach entry $worse_pins {
  lassign $entry kind pin after before
  utl::warn FLW 881 "Pin ECO: $kind at $pin, slack $after against $before in the base."
}
if {[llength $worse_pins]} {
  lappend worse "[llength $worse_pins] slew or capacitance pins"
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
