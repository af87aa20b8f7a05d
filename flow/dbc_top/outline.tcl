# ============================================================================
# outline.tcl : top outline from the partition row and the strip
# ============================================================================

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Partition row
set row_width 0.0
set row_height 0.0
set partitions 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ni {dbc_tile dbc_propagation}} {
    continue
  }
  set row_width [expr {$row_width + double([$master getWidth]) / $dbu}]
  set row_height [expr {max($row_height, double([$master getHeight]) / $dbu)}]
  incr partitions
}
if {$partitions != 5} {
  utl::error FLW 970 "Expected five partitions, found $partitions."
}

# Core and die
set core_width [expr {$row_width + 4 * $::env(DBC_CHANNEL) + 2 * $::env(DBC_CHANNEL)}]
set core_height [expr {$row_height + $::env(DBC_STRIP_HEIGHT)}]
set core_width [expr {ceil($core_width / 0.432) * 0.432}]
set core_height [expr {ceil($core_height / 2.16) * 2.16}]
set margin $::env(DBC_CORE_MARGIN)
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" [expr {$core_width + 2 * $margin}] \
  [expr {$core_height + 2 * $margin}]]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
utl::info FLW 971 "Die $::env(DIE_AREA), core $::env(CORE_AREA)."
