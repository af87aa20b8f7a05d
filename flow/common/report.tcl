# ============================================================================
# report.tcl : cells, area and timing of a placed level
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(DBC_STAGE)
set mode $::env(DBC_MODE)
# The database is loaded with no constraints, and the mode's constraints
# are read alone further down: read over the top's flow constraints (its
# scan-port exceptions), they crashed the timer (ORD-2018 in the input
# delays' reference pins, run T8).
set empty_sdc report_${stage}_${mode}_empty.sdc
set handle [open $::env(RESULTS_DIR)/$empty_sdc w]
puts $handle "# Written by report.tcl: no constraints until the mode's are read"
close $handle
load_design $stage.odb $empty_sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_file $::env(REPORTS_DIR)/dbc_${stage}_${mode}.txt
set out [open $report_file w]

proc line {out text} {
  puts $out $text
  puts $text
}

# ============================================================================
# Cells by kind
# ============================================================================

set kinds {flops 0 scan_flops 0 clock_gates 0 buffers 0 inverters 0 taps 0 macros 0 logic 0}
set flavors {L 0 R 0 SL 0}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    dict incr kinds macros
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavor]} {
    dict incr flavors $flavor
  }
  if {[string match TAPCELL* $name]} {
    dict incr kinds taps
  } elseif {[string match ICG* $name]} {
    dict incr kinds clock_gates
  } elseif {[string match SDFH* $name]} {
    dict incr kinds flops
    dict incr kinds scan_flops
  } elseif {[$master isSequential]} {
    dict incr kinds flops
  } elseif {[regexp {^(BUF|HB)} $name]} {
    dict incr kinds buffers
  } elseif {[string match INV* $name]} {
    dict incr kinds inverters
  } else {
    dict incr kinds logic
  }
}
set cells [expr {[llength [$block getInsts]] - [dict get $kinds macros]}]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set slvt [expr {100.0 * [dict get $flavors SL] / max(1, [dict get $flavors L] + [dict get $flavors R] + [dict get $flavors SL])}]

line $out "Level                $::env(DESIGN_NAME), stage $stage"
line $out [format "Cells                %d" $cells]
dict for {kind count} $kinds {
  line $out [format "  %-18s %d" $kind $count]
}
line $out [format "Flavors              LVT %d, RVT %d, SLVT %d (SLVT %.1f%%)" \
  [dict get $flavors L] [dict get $flavors R] [dict get $flavors SL] $slvt]
line $out [format "Cell area            %.1f um2" $cell_area]
line $out [format "Macro area           %.1f um2" $macro_area]
line $out [format "Core area            %.1f um2 (%.2f x %.2f um)" $core_area \
  [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
line $out [format "Utilization          %.3f" [expr {($cell_area + $macro_area) / $core_area}]]

# ============================================================================
# Timing
# ============================================================================

# Extracted parasitics on a routed level, estimates before that. Once the
# tree is built, the constraints time the clock as propagated.
set spef $::env(RESULTS_DIR)/$stage.spef
if {[file exists $spef]} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
} else {
  estimate_parasitics -placement
}
if {![string match 3_* $stage]} {
  set ::clock_tree_built 1
}

# The mode's own constraints, with the flow's functional SDC standing in
# while a level has none.
set sdc $::env(DBC_ROOT)/constraints/$::env(DESIGN_NAME).$mode.sdc
if {![file exists $sdc]} {
  set sdc $::env(DBC_FLOW_SDC)
}
read_sdc $sdc
set setup_wns [sta::worst_slack -max -corner slow]
set setup_tns [sta::total_negative_slack -max -corner slow]
set hold_wns [sta::worst_slack -min -corner fast]
set hold_tns [sta::total_negative_slack -min -corner fast]
line $out [format "Mode                 %s (%s)" $mode [file tail $sdc]]
line $out [format "Setup at slow        WNS %.1f ps, TNS %.1f ps" $setup_wns $setup_tns]
line $out [format "Hold at fast         WNS %.1f ps, TNS %.1f ps" $hold_wns $hold_tns]
report_checks -path_delay max -corner slow -group_path_count 10 -fields {fanout cap slew} \
  -digits 1 > $::env(REPORTS_DIR)/dbc_${stage}_${mode}_setup.rpt
report_checks -path_delay max -corner slow -from [all_registers -clock_pins] \
  -to [all_registers -data_pins] -group_path_count 10 -fields {fanout cap slew} -digits 1 \
  > $::env(REPORTS_DIR)/dbc_${stage}_${mode}_internal.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 \
  > $::env(REPORTS_DIR)/dbc_${stage}_${mode}_hold.rpt
close $out

# ============================================================================
# Picture
# ============================================================================

# Supply straps are hidden, so that the cells show.
if {$mode eq "func"} {
  save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(REPORTS_DIR)/dbc_${stage}.png
}
