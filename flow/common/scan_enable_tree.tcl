# ============================================================================
# scan_enable_tree.tcl : two-level scan-enable buffer tree by location
# ============================================================================

# The scan enable reaches every scan flop and clock gate. Left to placement
# repair it was buffered as a leftover, and an ECO later left ten enables over
# the slew limit. The tree is built here, after stitching, from the loads'
# placed locations. Loads are split at the median of the longer side until
# each group fits one leaf buffer, and the leaves are grouped the same way
# under branch buffers.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 950 "No scan_en net for the scan-enable tree."
}

lassign $::env(DBC_SCAN_ENABLE_FANOUT) leaf_fanout branch_fanout
set leaf_cell $::env(DBC_SCAN_ENABLE_LEAF)
set branch_cell $::env(DBC_SCAN_ENABLE_BRANCH)

# Buffers left by the timing-driven placer
# The port buffer stays and its output becomes the root. Every other buffer
# below it is taken out and its loads join the root.
proc dbc_is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}
set root $scan_enable
set loads [$scan_enable getITerms]
if {[llength $loads] == 1 && [dbc_is_buffer [[lindex $loads 0] getInst]]} {
  set root [[[lindex $loads 0] getInst] findITerm Y]
  set root [$root getNet]
}
set sinks {}
set removed {}
set pending [list $root]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[dbc_is_buffer $inst]} {
      lappend pending [[$inst findITerm Y] getNet]
      lappend removed $inst
    } else {
      lappend sinks $iterm
    }
  }
}
foreach iterm $sinks {
  $iterm disconnect
  $iterm connect $root
}
foreach inst $removed {
  set output [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  if {$output ne "NULL" && [llength [$output getITerms]] == 0} {
    odb::dbNet_destroy $output
  }
}
set scan_enable $root
utl::info FLW 953 "Scan-enable tree: [llength $removed] placement buffers taken out."

# The edits above bypass the parasitics estimator, which refuses the next
# buffer insertion (EST-0104) until it has estimated again.
estimate_parasitics -placement

proc dbc_pin_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# Splits the pins at the median of their longer side until each group has at
# most the given count: returns a list of groups of {iterm x y}
proc dbc_split {members limit} {
  if {[llength $members] <= $limit} {
    return [list $members]
  }
  set xs [lsort -integer [lmap member $members {lindex $member 1}]]
  set ys [lsort -integer [lmap member $members {lindex $member 2}]]
  set index [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sorted [lsort -integer -index $index $members]
  set half [expr {[llength $sorted] / 2}]
  return [concat [dbc_split [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [dbc_split [lrange $sorted $half end] $limit]]
}

proc dbc_group_pins {net limit} {
  set members {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [dbc_pin_location $iterm] x y
    lappend members [list $iterm $x $y]
  }
  return [dbc_split $members $limit]
}

proc dbc_insert_level {net limit dbu cell prefix} {
  set sta_pins [dict create]
  foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
    dict set sta_pins [string map {\\ {}} [get_full_name $pin]] $pin
  }
  set count 0
  foreach members [dbc_group_pins $net $limit] {
    set pins {}
    set sum_x 0
    set sum_y 0
    foreach member $members {
      lassign $member iterm x y
      lappend pins [dict get $sta_pins [string map {\\ {}} [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {double($sum_x) / [llength $members] / $dbu}]
    set y [expr {double($sum_y) / [llength $members] / $dbu}]
    set name ${prefix}_$count
    insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] -load_pins $pins \
      -location [list $x $y] -buffer_name $name -net_name $name
    incr count
  }
  return $count
}

# Leaves, then branch levels until the root drives a few branches
set loads [llength [$scan_enable getITerms]]
set leaves [dbc_insert_level $scan_enable $leaf_fanout $dbu $leaf_cell scan_enable_leaf]
set branches 0
set level 0
while {[llength [$scan_enable getITerms]] > $branch_fanout} {
  incr level
  incr branches [dbc_insert_level $scan_enable $branch_fanout $dbu $branch_cell scan_enable_branch$level]
}
utl::info FLW 954 "Scan-enable tree: $loads pins, $leaves leaf and $branches branch buffers in $level levels."
