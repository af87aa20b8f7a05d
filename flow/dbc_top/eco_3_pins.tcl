# ============================================================================
# eco_3_pins.tcl : the top's last ECO, at the partitions' input pins and on
# the last long wires
# ============================================================================

# Runs after the flow's ECO (eco.tcl and its judge) and the clock-pin step,
# on the database that the clock-pin step wrote (6_1_clock, the judge's
# base 6_1_base with a buffer beside each slow-edged partition clock pin),
# with the parasitics that it extracted, and writes 6_1_fill again;
# eco_4_judge.tcl then keeps or drops the result of both steps.
#
# Why a step of its own (run T10, sign-off S29): the top missed hold only at
# partition input pins (170 of 11,746 endpoints at FF, worst -30.7 ps at
# u_tile_east_far/scan_in[5]; also broadcast and configuration pins), since
# the partitions' registers stand 83 to 118 ps after the top registers'
# mean at every corner once routed. Those pins have a wide window: at SS
# their setup slack is 74 ps or more (u_propagation/scan_in[6]), and 116 ps
# or more on every tile scan input. The flow's ECO repaired hold on all
# endpoints with a 25 ps margin, put buffers on the long wires ahead of the
# partitions' pins (two BUFx2 ahead of an HB4xp67 that drove 8.4 fF in
# 177.9 ps at SS) and was rejected for setup -37.1 ps. Here each such pin
# gets one delay cell beside it, so that the long wire keeps its driver and
# the delay cell drives only the short stub into the partition; the cell is
# the smallest whose delay covers the hold miss, and none is used where its
# slow-corner delay would take the pin's setup slack below a guard.
#
# The four slew pins of S29 are two-pin nets: the bist_mode input port
# about 245 um from its two loads, with no buffer, and two nets between
# wire buffers of about 155 and 180 um. Each such net gets a buffer halfway
# between its driver (or port) and the pin that misses: a BUFx12f on a port
# net, a buffer of the driver's kind on a net driven by a buffer.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(DBC_FLOW)/common/eco_figures.tcl
source $::env(DBC_FLOW)/dbc_top/eco_procs.tcl

# Hold target at the partition pins, in ps of the flow's extraction. The
# flow's extraction read the routed T10 at -26.4 ps where the sign-off read
# -30.7 ps. A target of 14 ps left broadcast pins at -1.8 ps after the ECO
# (run T10I): a BUFx4 chosen for 26.6 ps at the pin's load gave 21.3 ps
# (a falling edge from an inverter of 7.8 ps slew), and the inverter ahead
# of it sped up once the partition pin left its net. At 20 ps the target
# keeps about 10 ps past zero at sign-off after such errors.
set hold_target 20.0
# Setup slack left at SS after the cell's slow-corner delay, in ps
set setup_guard 20.0
# Delay cells and buffers, from the platform's Liberty (INVBUF, RVT and
# LVT, FF and SS): rise delay at FF and at SS and output slew at SS, in ps,
# at 20 ps of input slew, against the load in fF. The slow delay gets 15 ps
# more for the slower input slews at the partitions' pins.
set cell_tables {
  HB1xp67_ASAP7_75t_L {0.36 0.72 1.44 2.88 5.76 11.52 23.04}
    {12.5 14.0 16.7 21.8 31.7 51.4 90.8} {21.7 24.8 30.5 41.6 63.6 107.4 194.9}
    {12.7 18.4 30.3 54.6 103.7 202.6 400.7}
  HB1xp67_ASAP7_75t_R {0.36 0.72 1.44 2.88 5.76 11.52 23.04}
    {15.6 17.3 20.4 26.2 37.6 60.2 105.4} {27.8 31.8 39.1 53.1 80.9 136.0 246.3}
    {15.1 22.3 37.0 67.0 127.5 248.9 491.9}
  HB2xp67_ASAP7_75t_R {0.36 0.72 1.44 2.88 5.76 11.52 23.04}
    {23.0 25.0 28.4 34.6 46.1 68.9 114.1} {41.3 45.9 54.0 68.6 96.5 151.9 262.2}
    {18.8 26.1 40.6 69.9 129.7 250.6 493.5}
  HB3xp67_ASAP7_75t_R {0.36 0.72 1.44 2.88 5.76 11.52 23.04}
    {30.3 32.6 36.5 43.1 55.1 78.0 123.2} {56.0 61.3 70.2 85.7 114.3 169.9 280.3}
    {22.7 30.4 45.0 74.0 133.0 253.0 495.2}
  HB4xp67_ASAP7_75t_R {0.36 0.72 1.44 2.88 5.76 11.52 23.04}
    {38.2 40.8 45.1 52.3 64.8 88.1 133.5} {72.3 78.3 88.1 104.7 134.1 190.2 300.9}
    {26.4 34.5 49.6 78.6 137.1 256.2 497.6}
  BUFx2_ASAP7_75t_R {1.44 2.88 5.76 11.52 23.04 46.08}
    {17.1 19.4 23.5 31.3 46.5 76.9} {29.9 35.2 44.8 63.5 100.5 174.3}
    {16.8 26.5 46.3 86.6 167.9 331.1}
  BUFx4_ASAP7_75t_R {2.88 5.76 11.52 23.04 46.08}
    {22.6 25.3 29.7 37.8 53.4} {38.9 44.9 55.1 74.3 111.6}
    {21.1 30.9 50.5 90.6 172.3}
}
set slow_input_allowance 15.0
# A cell is taken up in size below only within a slow allowance of 40 ps:
# at 15 ps the cells taken up reached 0.4 ps of setup at
# u_tile_east_far/scan_in[1] (run T10K), where the long wire brings the new
# cell's input a slow slew. At 40 ps for the first choice too, seven scan
# inputs of the propagation partition found no cell (run T10L, stopped),
# u_propagation/scan_in[4] among them, which needs one (-1.6 ps at FF in
# S29; +24.8 ps of setup after an HB1xp67 in T10K).
set upsize_input_allowance 40.0
# Highest slew at SS that a new cell may drive into a partition pin
set slew_allowed 200.0
# Wire of the stub from the cell to the pin, in fF (stubs of at most 7.6 um)
set stub_cap 1.0

# Linear interpolation in a Liberty table row, extrapolated at its ends
proc dbc_interpolate {loads values load} {
  set last [expr {[llength $loads] - 1}]
  set i 0
  while {$i < $last - 1 && $load > [lindex $loads [expr {$i + 1}]]} {
    incr i
  }
  set x0 [lindex $loads $i]
  set x1 [lindex $loads [expr {$i + 1}]]
  set y0 [lindex $values $i]
  set y1 [lindex $values [expr {$i + 1}]]
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

dbc_eco_load 6_1_clock
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_1_clock.spef
}
set_propagated_clock [all_clocks]
dbc_eco_func

# Input capacitance of the partitions' pins, from their slow views
set pin_caps {}
foreach file $::env(DBC_SLOW_VIEWS) {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set master [regsub {_slow\.lib$} [file tail $file] {}]
  foreach {match name cap} [regexp -all -inline {pin\(\s*"?([^")]+)"?\s*\)\s*\{\s*direction\s*:\s*input\s*;[^\}]*?capacitance\s*:\s*([0-9.]+)\s*;} $text] {
    dict set pin_caps $master $name $cap
  }
  if {![dict exists $pin_caps $master]} {
    utl::error FLW 859 "No input pin capacitance in $file."
  }
}

remove_fillers
global_route -start_incremental

# Cells of the base, held in place at legalisation
set earlier [dbc_eco_placed]

# Nets whose pins change lose their wires below. insert_buffer appends a
# number to the names that it is given, so nets are found by their pins.
set touched {}
proc dbc_touch {net} {
  global touched
  dict set touched [$net getName] 1
}

# ----------------------------------------------------------------------------
# Buffers on the last long wires
# ----------------------------------------------------------------------------
# First, while every net still has its extracted parasitics
set slew_buffers 0
# The pins over the slew limit or within its guard, from the timer's report
# on the base (eco_1_base.tcl); the clock-pin step changed no signal net.
set slew_report $::env(RESULTS_DIR)/6_1_base_slew_near.rpt
if {![file exists $slew_report]} {
  utl::error FLW 852 "No slew report $slew_report."
}
set handle [open $slew_report]
set violators {}
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} {
    if {$name ni $violators} {
      lappend violators $name
    }
  } elseif {[regexp {VIOLATED} $line]} {
    utl::error FLW 853 "Unparsed slew report line: $line"
  }
}
close $handle
utl::info FLW 854 "[llength $violators] pins over the slew limit or within its guard: $violators"
set done {}
# One buffer a net, for its first pin over the limit, the nets all taken
# before any change
foreach pin_name $violators {
  set net_name [get_full_name [get_nets -of_objects [get_pins $pin_name]]]
  if {![dict exists $done $net_name]} {
    dict set done $net_name $pin_name
  }
}
# Each net is found again from its pin, since a name from the timer may
# carry escapes that the database's names lack.
dict for {net_name pin_name} $done {
  set pin [get_pins $pin_name]
  # The database escapes the brackets of a register's name
  # (u_broadcast/side_data\[9\]$_DFF_P_/D), which the timer's name lacks.
  set load [$block findITerm $pin_name]
  if {$load eq "NULL"} {
    set load [$block findITerm [regsub -all {([][])} $pin_name {\\\1}]]
  }
  if {$load eq "NULL" || [$load getNet] eq "NULL"} {
    utl::error FLW 849 "Slew pin $pin_name: no database pin or net."
  }
  set net [$load getNet]
  set net_name [$net getName]
  set bterms [$net getBTerms]
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    }
  }
  lassign [$load getAvgXY] found lx ly
  if {[llength $bterms] == 1 && [[lindex $bterms 0] getIoType] eq "INPUT"} {
    # Halfway along the wire: a BUFx12f beside the port left 383.6 ps at
    # the loads of bist_mode, 245 um away, in the first run of this step.
    lassign [[lindex $bterms 0] getFirstPinLocation] found px py
    set x [expr {($px + $lx) / 2}]
    set y [expr {($py + $ly) / 2}]
    set cell BUFx12f_ASAP7_75t_R
  } elseif {[llength $drivers] == 1} {
    # A partition's output pin gets a BUFx12f, as a port does
    lassign [[lindex $drivers 0] getAvgXY] found dx dy
    if {!$found} {
      utl::error FLW 845 "Slew pin $pin_name: its driver has no location."
    }
    set x [expr {($dx + $lx) / 2}]
    set y [expr {($dy + $ly) / 2}]
    set cell [[[[lindex $drivers 0] getInst] getMaster] getName]
    if {![regexp {^BUF} $cell]} {
      set cell BUFx12f_ASAP7_75t_R
    }
  } else {
    utl::error FLW 846 "Slew pin [get_full_name $pin] on $net_name: no port or single driver."
  }
  insert_buffer -net [get_nets -of_objects $pin] -buffer_cell $cell \
    -buffer_name eco_wire_buffer_$slew_buffers -net_name eco_wire_net_$slew_buffers \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  dbc_touch $net
  dbc_touch [$load getNet]
  utl::info FLW 847 [format "%s on %s at (%.1f, %.1f) um for the slew at %s." $cell $net_name \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [get_full_name $pin]]
  incr slew_buffers
}
utl::info FLW 848 "$slew_buffers long wires buffered."

# ----------------------------------------------------------------------------
# Delay cells at the partitions' input pins
# ----------------------------------------------------------------------------
set candidates 0
set inserted 0
set skipped_setup 0
set partial 0
set count 0
set stubs {}
set upsizes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [string match fakeram* [$master getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
      continue
    }
    set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
    set pin [get_pins -quiet $pin_name]
    if {[llength $pin] != 1} {
      utl::error FLW 841 "No timing pin for $pin_name."
    }
    set hold [get_property $pin slack_min]
    set setup [get_property $pin slack_max]
    if {![string is double -strict $hold] || $hold >= $hold_target} {
      continue
    }
    incr candidates
    set need [expr {$hold_target - $hold}]
    # Each cell's delay at this pin's load. A cell whose slew at SS would
    # pass the allowance is not used: HB cells at a tile's core_rst_n
    # (18.3 fF) drove up to 420 ps in a first version; the next gave every
    # pin over 6 fF a BUFx4 at its delay for 18 fF, and three broadcast
    # pins of 6.5 fF kept -1.6 to 0.0 ps (run T10H).
    set load [expr {[dict get $pin_caps [$master getName] [[$iterm getMTerm] getName]] + $stub_cap}]
    set options {}
    foreach {cell loads fast_table slow_table slew_table} $cell_tables {
      if {[dbc_interpolate $loads $slew_table $load] > $slew_allowed} {
        continue
      }
      set slow_delay [dbc_interpolate $loads $slow_table $load]
      lappend options [list $cell [dbc_interpolate $loads $fast_table $load] \
        [expr {$slow_delay + $slow_input_allowance}] [expr {$slow_delay + $upsize_input_allowance}]]
    }
    set options [lsort -real -index 1 $options]
    # The smallest cell that covers the miss within the setup guard; else
    # the largest within the guard, which covers part of it
    set chosen ""
    foreach option $options {
      lassign $option cell fast slow
      if {[string is double -strict $setup] && $setup - $slow < $setup_guard} {
        continue
      }
      set chosen $cell
      set chosen_fast $fast
      if {$fast >= $need} {
        break
      }
    }
    if {$chosen eq ""} {
      utl::warn FLW 842 [format "No delay cell at %s: hold %.1f ps, setup %.1f ps." $pin_name $hold $setup]
      incr skipped_setup
      continue
    }
    if {$chosen_fast < $need} {
      utl::warn FLW 850 [format "%s at %s covers %.1f of %.1f ps (setup %.1f ps)." $chosen $pin_name \
        $chosen_fast $need $setup]
      incr partial
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      utl::error FLW 843 "No location for $pin_name."
    }
    insert_buffer -load_pins $pin -buffer_cell $chosen \
      -buffer_name eco_pin_delay_$count -net_name eco_pin_net_$count \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    dbc_touch $net
    dbc_touch [$iterm getNet]
    lappend stubs $iterm
    # The options left above the chosen cell, within the setup guard, for
    # the check below
    set larger {}
    set above 0
    foreach option $options {
      lassign $option cell fast slow upsize_slow
      if {$above && !([string is double -strict $setup] && $setup - $upsize_slow < $setup_guard)} {
        lappend larger $cell
      }
      if {$cell eq $chosen} {
        set above 1
      }
    }
    dict set upsizes $pin_name $larger
    incr count
    incr inserted
  }
}

# Each pin timed again with its new cell, and the cell replaced by the next
# larger option while the pin stays under the target. The tables above
# missed by up to 19 ps at broadcast pins (run T10J: a BUFx4 rated 26.6 ps
# gained 7.6 ps at u_tile_east_near/bcast_data[57]): the inverter ahead
# sped up once the partition pin left its net, and the views' hold checks
# ask more of the sharper slew that the new cell gives the pin (204.8 ps
# there at 14 ps of slew; S29 read 178.1 ps at scan_in[5] with 68 ps).
# Three rounds were too few in run T11M: the third still replaced 139 cells.
set upsized 0
for {set round 1} {$round <= 6} {incr round} {
  set changed 0
  dict for {name larger} $upsizes {
    set iterm [$block findITerm $name]
    if {![llength $larger]} {
      continue
    }
    set hold [get_property [get_pins $name] slack_min]
    if {![string is double -strict $hold] || $hold >= $hold_target} {
      continue
    }
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      utl::error FLW 860 "No delay cell drives $name."
    }
    replace_cell [$driver getName] [lindex $larger 0]
    dict set upsizes $name [lrange $larger 1 end]
    incr changed
  }
  utl::info FLW 861 "Round $round: $changed delay cells replaced by a larger one."
  incr upsized $changed
  if {!$changed} {
    break
  }
}
utl::info FLW 844 "$candidates partition pins under the hold target of $hold_target ps:\
  $inserted delay cells ($partial covering part of the miss), $skipped_setup left for setup."
set under 0
set lowest ""
dict for {name larger} $upsizes {
  set hold [get_property [get_pins $name] slack_min]
  if {[string is double -strict $hold] && $hold < $hold_target} {
    incr under
    if {$lowest eq "" || $hold < [lindex $lowest 1]} {
      set lowest [list $name $hold]
    }
  }
}
if {$under} {
  utl::warn FLW 862 [format "%d pins with a delay cell stay under the target, lowest %s at %.1f ps." \
    $under {*}$lowest]
}

# ----------------------------------------------------------------------------
# Legalisation with every earlier cell fixed, and routing of the changed nets
# ----------------------------------------------------------------------------
dbc_eco_legalise $earlier
set stub_max 0.0
foreach iterm $stubs {
  lassign [$iterm getAvgXY] found px py
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      lassign [$other getAvgXY] found cx cy
      set stub_max [expr {max($stub_max, (abs($px - $cx) + abs($py - $cy)) / double($dbu))}]
    }
  }
}
utl::info FLW 849 [format "Longest stub from a delay cell to its partition pin: %.1f um." $stub_max]

set drc_report $::env(REPORTS_DIR)/6_eco_pins_drc.rpt
dbc_eco_route [dict keys $touched] $drc_report

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
