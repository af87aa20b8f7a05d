# ============================================================================
# clock_report.tcl : clock arrival at partition pins and registers
# ============================================================================

# Each corner is read in a session of its own, as the partitions' views are.
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(DBC_STAGE)
set corner $::env(CORNERS)
load_design $stage.odb $stage.sdc
set spef $::env(RESULTS_DIR)/$stage.spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]
source /opt/signoff/sdc.tcl

set out [open $::env(REPORTS_DIR)/clock_${stage}_${corner}.txt w]
proc line {out text} {
  puts $out $text
  puts $text
}

proc arrival {pin_name} {
  set pin [get_pins $pin_name]
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path $vertex max]
  if {$path eq "NULL" || $path eq ""} {
    utl::error FLW 981 "No clock arrival at $pin_name."
  }
  return [sta::time_sta_ui [$path arrival]]
}

report_checks -path_delay max -group_path_count 1 > /dev/null

# Registers of the level itself on the core clock
set block [ord::get_db_block]
set arrivals {}
foreach cell [all_registers -clock core_clk -cells] {
  set name [get_full_name $cell]
  if {[string match SDFH* [get_property [get_lib_cells -of_objects $cell] name]]} {
    lappend arrivals [arrival "$name/CLK"]
  }
}
set arrivals [lsort -real $arrivals]
set count [llength $arrivals]
set mean 0.0
foreach value $arrivals {
  set mean [expr {$mean + $value}]
}
set mean [expr {$mean / $count}]
line $out [format "Corner %s, stage %s" $corner $stage]
line $out [format "Scan registers   %5d  min %7.1f  mean %7.1f  max %7.1f ps" $count \
  [lindex $arrivals 0] $mean [lindex $arrivals end]]

# Partition clock pins
# A partition's registers see the pin's arrival plus the insertion delay
# that its view gives as a clock tree path.
set views [dict create slow $::env(DBC_SLOW_VIEWS) fast $::env(DBC_FAST_VIEWS) \
  typical $::env(DBC_TYPICAL_VIEWS)]
set insertions {}
foreach file [dict get $views $corner] {
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {![regexp {max_clock_tree_path;[^\}]*values\("([-0-9.]+)"\)} $text -> value]} {
    utl::error FLW 982 "No clock tree path in $file."
  }
  dict set insertions [regsub {_(slow|fast|typical)\.lib$} [file tail $file] {}] $value
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [string match fakeram* [$master getName]]} {
    continue
  }
  set pin_arrival [arrival "[$inst getName]/core_clk"]
  set insertion [dict get $insertions [$master getName]]
  line $out [format "%-18s pin %7.1f  insertion %7.1f  registers %7.1f  against top mean %+7.1f ps" \
    [$inst getName] $pin_arrival $insertion [expr {$pin_arrival + $insertion}] \
    [expr {$pin_arrival + $insertion - $mean}]]
}
close $out
