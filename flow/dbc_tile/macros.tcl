# ============================================================================
# macros.tcl : distance tile macro placement
# ============================================================================

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# Slice macros by index
# The slice number is the first index in the instance path.
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  if {![regexp {(\d+)} [$inst getName] -> index]} {
    utl::error FLW 930 "No slice index in [$inst getName]."
  }
  lappend slices [list $index $inst]
}
set slices [lsort -index 0 -integer $slices]
if {[llength $slices] != 8} {
  utl::error FLW 931 "Expected 8 slice macros, found [llength $slices]."
}
set slice_master [[lindex $slices 0 1] getMaster]
set macro_width [expr {double([$slice_master getWidth]) / $dbu}]
set macro_height [expr {double([$slice_master getHeight]) / $dbu}]

# Row memory
set row_memory {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    lappend row_memory $inst
  }
}
if {[llength $row_memory] != 1} {
  utl::error FLW 934 "Expected one row memory macro, found [llength $row_memory]."
}
set row_memory [lindex $row_memory 0]
set memory_width [expr {double([[$row_memory getMaster] getWidth]) / $dbu}]
set memory_height [expr {double([[$row_memory getMaster] getHeight]) / $dbu}]

# Row along the north edge
# Each pair is a mirrored macro, a pin channel and an upright macro, so both
# macros' pins face the channel that holds their collars. Backs of adjacent
# pairs are a narrow gap apart, and the row stands a little clear of the side
# edges so that the edge pins beside it can reach M5. Both gaps are narrower
# than the row halo, so that no row segment is left in them.
# The channels carry no density blockage, because the detailed placer treats
# a partial blockage as a full one and then has no room for the collars.
set edge_gap 0.864
set pair_gap $::env(DBC_PAIR_GAP)

# The 259 frontier and status pins lie on the west edge beside the row and
# turn to M3 and M5 there. With the row 0.9 um off that edge, global routing
# overflowed by 100 along it, so the west gap is wider.
set west_gap 8.64

# Row memory
# Out of the row it blocked M1 to M4 across the chain corridor (runs A to C),
# so it stands in the row. Either it has a channel of its own between the
# second and third pairs, or it stands at the west end with its pins facing
# the west gap, which then is as wide as a pin channel.
set memory_place $::env(DBC_ROW_MEMORY)
set memory_channel 6.912
set row_width [expr {8 * $macro_width + 4 * $pair_gap + $edge_gap}]
switch $memory_place {
  row {
    set row_width [expr {$row_width + $west_gap + $memory_width + $memory_channel + $pair_gap}]
    set channels 4
  }
  west {
    set row_width [expr {$row_width + $memory_width}]
    set channels 5
  }
  default {
    set row_width [expr {$row_width + $west_gap}]
    set channels 4
  }
}
set channel [expr {($core_right - $core_left - $row_width) / $channels}]
set channel [expr {floor($channel / 0.432) * 0.432}]
if {$channel < 6.0} {
  utl::error FLW 932 [format "Pin channels of %.2f um are too narrow for the collars." $channel]
}
utl::info FLW 936 [format "Slice pin channels %.3f um, row memory %s." $channel $memory_place]
set row_bottom [expr {$core_top - $macro_height}]
set row_bottom [expr {floor($row_bottom / 0.048 + 1e-6) * 0.048}]
lassign $::env(DBC_CHAIN_SPAN) chain_low chain_high
if {$row_bottom - $::env(MACRO_ROWS_HALO_Y) < $chain_high} {
  utl::error FLW 933 "The slice row reaches down into the chain pin span."
}
set memory_bottom [expr {floor(($core_top - $memory_height) / 0.048 + 1e-6) * 0.048}]

set x [expr {$core_left + $west_gap}]
if {$memory_place eq "west"} {
  set x [expr {$core_left + $channel}]
  place_macro -macro_name [$row_memory getName] -location [list $x $memory_bottom] -orientation R0
  set x [expr {$x + $memory_width + $pair_gap}]
}
for {set pair 0} {$pair < 4} {incr pair} {
  set first [lindex $slices [expr {2 * $pair}] 1]
  set second [lindex $slices [expr {2 * $pair + 1}] 1]
  place_macro -macro_name [$first getName] -location [list $x $row_bottom] -orientation MY
  set x [expr {$x + $macro_width + $channel}]
  place_macro -macro_name [$second getName] -location [list $x $row_bottom] -orientation R0
  set x [expr {$x + $macro_width + $pair_gap}]
  if {$pair == 1 && $memory_place eq "row"} {
    set x [expr {$x + $memory_channel}]
    place_macro -macro_name [$row_memory getName] -location [list $x $memory_bottom] -orientation R0
    set x [expr {$x + $memory_width + $pair_gap}]
  }
}

# Below the row the memory stands in the middle of the width, pins west
set memory_x [expr {round(($core_left + $core_right) / 2 / 0.432) * 0.432}]
switch $memory_place {
  row - west {}
  south {
    set memory_bottom $core_bottom
    place_macro -macro_name [$row_memory getName] -location [list $memory_x $memory_bottom] -orientation R0
  }
  under {
    set memory_bottom [expr {$row_bottom - 2 * $::env(MACRO_ROWS_HALO_Y) - $memory_height}]
    set memory_bottom [expr {floor($memory_bottom / 2.16) * 2.16}]
    place_macro -macro_name [$row_memory getName] -location [list $memory_x $memory_bottom] -orientation R0
  }
  default {
    utl::error FLW 937 "Unknown row memory place $memory_place."
  }
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
