# ============================================================================
# route_band.tcl : M6 band kept free for the top's nets
# ============================================================================

# A third of the partition's M6 signal tracks is kept for the top's nets to
# the far tiles. The band spans the whole width at the same height in every
# partition. The supply straps are drawn first and run through it. Its ends
# leave the frontier and status pins on M6 at the side edges reachable.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
lassign $::env(DBC_BAND_SPAN) band_low band_high
set layer [[$block getTech] findLayer M6]
set edge [expr {round($::env(DBC_BAND_EDGE) * $dbu)}]
set band [odb::dbObstruction_create $block $layer [expr {[$die xMin] + $edge}] [expr {round($band_low * $dbu)}] \
  [expr {[$die xMax] - $edge}] [expr {round($band_high * $dbu)}]]
utl::info FLW 940 [format "M6 band reserved from %.2f to %.2f um." $band_low $band_high]
