# ============================================================================
# outline.tcl : partition outline from cell area and utilization
# ============================================================================

# Cell and macro area of the netlist
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Core size
# The placed cell area is the synthesized one grown by the measured factor
# for scan, taps and repair buffers.
set placed_area [expr {$cell_area * $::env(DBC_PLACE_GROWTH) + $macro_area}]
set core_area [expr {$placed_area / $::env(DBC_UTILIZATION)}]
set core_height [expr {sqrt($core_area / $::env(DBC_ASPECT))}]
set core_width [expr {$core_area / $core_height}]

# A partition whose die area is a goal of its own gives its core size
if {[info exists ::env(DBC_CORE_SIZE)] && $::env(DBC_CORE_SIZE) ne ""} {
  lassign $::env(DBC_CORE_SIZE) core_width core_height
}

# Widths step by 0.432 um (sites and M5 tracks), heights by 2.16 um (rows
# and M4 tracks), so that macros and pins snap alike in every partition.
set x_step 0.432
set y_step 2.16
set core_width [expr {ceil($core_width / $x_step) * $x_step}]
set core_height [expr {ceil($core_height / $y_step) * $y_step}]

set margin $::env(DBC_CORE_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

utl::info FLW 901 [format "Cell area %.1f um2, macro area %.1f um2, placed estimate %.1f um2." \
  $cell_area $macro_area $placed_area]
utl::info FLW 902 "Die $::env(DIE_AREA), core $::env(CORE_AREA)."
