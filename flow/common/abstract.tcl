# ============================================================================
# abstract.tcl : partition LEF and one corner's Liberty view
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(DBC_STAGE)
set corner $::env(CORNERS)

# Constraints without the clock's driving cell
# write_timing_model counts the clock port's driver into every arc, which
# makes the view's hold look better than the flat design's.
set source_sdc [open $::env(RESULTS_DIR)/$stage.sdc]
set view_sdc [open $::env(RESULTS_DIR)/abstract_$corner.sdc w]
while {[gets $source_sdc line] >= 0} {
  if {[regexp {^set_driving_cell} $line] && [regexp {core_clk|fabric_clk} $line]} {
    regsub -all {\m(core_clk|fabric_clk)\M} $line {} line
    if {[regexp {get_ports \{\s*\}} $line]} {
      continue
    }
  }
  puts $view_sdc $line
}
close $source_sdc
close $view_sdc

load_design $stage.odb abstract_$corner.sdc
set spef $::env(RESULTS_DIR)/$stage.spef
if {[file exists $spef]} {
  read_spef $spef
  set_propagated_clock [all_clocks]
} else {
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

# Timing view of this corner alone
write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) \
  $::env(DBC_ABSTRACT_DIR)/$::env(DESIGN_NAME)_$corner.lib

# Physical view
# Every used layer is blocked over the whole partition, except the reserved
# M6 band, where the top may route between the supply straps.
if {$corner eq "slow"} {
  set lef_file $::env(DBC_ABSTRACT_DIR)/$::env(DESIGN_NAME).lef
  write_abstract_lef -bloat_occupied_layers $lef_file
  lassign $::env(DBC_BAND_SPAN) band_low band_high
  set handle [open $lef_file]
  set text [read $handle]
  close $handle
  set split [string first "\n  OBS" $text]
  set pins [string range $text 0 [expr {$split - 1}]]
  set text [string range $text $split end]
  set pattern {(LAYER M6 ;\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)( ;)}
  if {![regexp $pattern $text -> head left bottom right top tail]} {
    utl::error FLW 960 "No M6 obstruction in $lef_file."
  }
  set rects [format "%s%s %s %s %.3f ;\n     RECT  %s %.3f %s %s%s" $head $left $bottom $right \
    $band_low $left $band_high $right $top $tail]
  regsub $pattern $text $rects text
  set handle [open $lef_file w]
  puts -nonewline $handle $pins$text
  close $handle
}
