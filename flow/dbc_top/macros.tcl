# ============================================================================
# macros.tcl : partition row and detection list placement
# ============================================================================

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set channel $::env(DBC_CHANNEL)

proc width_of {inst} {
  return [expr {double([[$inst getMaster] getWidth]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Partition row
# West to east, with the west tiles mirrored so that every tile's near edge
# faces the propagation partition. The row stands on the strip, one channel
# in from each side.
set row_bottom [expr {$core_bottom + $::env(DBC_STRIP_HEIGHT)}]
set x [expr {$core_left + $channel}]
foreach {name orientation} {
  u_tile_west_far  MY
  u_tile_west_near MY
  u_propagation    R0
  u_tile_east_near R0
  u_tile_east_far  R0
} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 972 "No partition instance $name."
  }
  place_macro -macro_name $name -location [list $x $row_bottom] -orientation $orientation
  $inst setPlacementStatus FIRM
  set x [expr {$x + [width_of $inst] + $channel}]
}

# Detection list
# Two mirrored pairs in the middle of the strip, each pair's pins facing a
# shared channel of the same width as the partition channels.
set lists {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    if {![regexp {(\d+)} [$inst getName] -> index]} {
      utl::error FLW 973 "No list index in [$inst getName]."
    }
    lappend lists [list $index $inst]
  }
}
set lists [lsort -index 0 -integer $lists]
if {[llength $lists] != 4} {
  utl::error FLW 974 "Expected four detection list macros, found [llength $lists]."
}
set macro_width [width_of [lindex $lists 0 1]]
set group_width [expr {4 * $macro_width + 3 * $channel}]
set x [expr {round(($core_left + $core_right - $group_width) / 2 / 0.432) * 0.432}]
foreach entry $lists orientation {MY R0 MY R0} {
  set inst [lindex $entry 1]
  place_macro -macro_name [$inst getName] -location [list $x $core_bottom] -orientation $orientation
  $inst setPlacementStatus FIRM
  set x [expr {$x + $macro_width + $channel}]
}

# Channels between partitions
# Only the top's repeaters belong there, so the placer keeps logic out.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in {dbc_tile dbc_propagation}} {
    set box [$inst getBBox]
    create_blockage -region [list [expr {double([$box xMax]) / $dbu}] $row_bottom \
      [expr {double([$box xMax]) / $dbu + $channel}] [expr {double([$box yMax]) / $dbu}]] -soft
  }
}
