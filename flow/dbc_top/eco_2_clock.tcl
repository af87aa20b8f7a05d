# ============================================================================
# eco_2_clock.tcl : a buffer beside each partition clock pin that a long
# wire drives
# ============================================================================

# The partitions' views are written with an ideal edge at their clock pins
# (abstract.tcl), so that their check arcs and insertion delay hold only
# while the top drives each clock pin with a sharp edge. Four of the five
# partition pins of run T11 were driven by a trunk buffer beside the pin
# (1.4 to 3.7 um away; 26 to 34 ps of slew at FF). The west far tile's pin
# was driven by a repeater of the clock wires (wire9708) 46.6 um away,
# through 24 ps of wire, at 73 ps of slew at FF (79 ps at SS, where the
# trunk buffers give 51 to 69 ps), and the wire went on inside the tile to
# its first clock buffer, which saw 106 ps there in flat timing. That
# buffer then came about 8 ps later than the view allows (273.3 ps to the
# tile register u_chain/row_out_data[3] with an ideal edge, 281.0 ps with a
# 73 ps edge, tile alone at FF), and flat timing read hold at that tile's
# scan inputs 10 to 13 ps worse than the top's own timing did at its pins
# (-0.5 ps against +10.8 ps at scan_in[1]), where the other tiles' pins
# differed by 2 to 4 ps. Here each partition clock pin whose driver stands
# further away than the bound below gets a buffer of the trunk's balance
# cell beside it, which drives only the short stub into the partition, as
# the trunk buffers do at the other pins; the pin ECO (eco_3_pins.tcl) then
# repairs hold on the new arrival. The result is routed and extracted here
# and written as 6_1_clock; eco_4_judge.tcl judges it together with the pin
# ECO against the base.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(DBC_FLOW)/common/eco_figures.tcl
source $::env(DBC_FLOW)/dbc_top/eco_procs.tcl

# Longest distance from a partition clock pin to its driver that stays as
# it is, in um
set distance_bound 10.0

set results $::env(RESULTS_DIR)
dbc_eco_load 6_1_base
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach corner {slow fast} {
  read_spef -corner $corner $results/6_1_base_judge.spef
}
set_propagated_clock [all_clocks]
dbc_eco_func

# Partition clock pins, their drivers and their slew at SS
set pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [string match fakeram* [$master getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    # The larger of the two corners' slews, which is the slow corner's
    set slew [get_property [get_pins $name] slew_max]
    if {![string is double -strict $slew]} {
      utl::error FLW 887 "No slew at $name."
    }
    set drivers {}
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        lappend drivers $other
      }
    }
    if {[llength $drivers] != 1} {
      utl::error FLW 888 "Clock pin $name: [llength $drivers] drivers."
    }
    set driver [lindex $drivers 0]
    lassign [$iterm getAvgXY] found px py
    lassign [$driver getAvgXY] found dx dy
    set distance [expr {(abs($px - $dx) + abs($py - $dy)) / double($dbu)}]
    utl::info FLW 882 [format "Clock pin %s: driver %s %.1f um away, %.1f ps of slew at SS." \
      $name [[$driver getInst] getName] $distance $slew]
    if {$distance > $distance_bound} {
      lappend pins $iterm
    }
  }
}

if {![llength $pins]} {
  utl::info FLW 883 "No partition clock pin further than $distance_bound um from its driver: the base is kept as it is."
  file copy -force $results/6_1_base.odb $results/6_1_clock.odb
  file copy -force $results/6_1_base.sdc $results/6_1_clock.sdc
  file copy -force $results/6_1_base_judge.spef $results/6_1_clock.spef
} else {
  remove_fillers
  global_route -start_incremental
  set earlier [dbc_eco_placed]
  set touched {}
  set count 0
  foreach iterm $pins {
    set net [$iterm getNet]
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      utl::error FLW 884 "No location for $name."
    }
    lappend touched [$net getName]
    insert_buffer -load_pins [get_pins $name] -buffer_cell $::env(DBC_BALANCE_CELL) \
      -buffer_name eco_clock_pin_$count -net_name eco_clock_pin_net_$count \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    set stub [$iterm getNet]
    $stub setSigType CLOCK
    if {[$net getNonDefaultRule] ne "NULL"} {
      $stub setNonDefaultRule [$net getNonDefaultRule]
    }
    lappend touched [$stub getName]
    utl::info FLW 885 "$::env(DBC_BALANCE_CELL) beside $name on [$stub getName]."
    incr count
  }
  dbc_eco_legalise $earlier
  foreach iterm $pins {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    lassign [$iterm getAvgXY] found px py
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        lassign [$other getAvgXY] found cx cy
        utl::info FLW 886 [format "Stub from %s to %s: %.1f um." [[$other getInst] getName] $name \
          [expr {(abs($px - $cx) + abs($py - $cy)) / double($dbu)}]]
      }
    }
  }
  dbc_eco_route $touched $::env(REPORTS_DIR)/6_eco_clock_drc.rpt
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  orfs_write_db $results/6_1_clock.odb
  orfs_write_sdc $results/6_1_clock.sdc

  # Parasitics for the pin ECO, once nothing more is routed in this session
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $results/6_1_clock.spef
}
