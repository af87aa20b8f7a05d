# ============================================================================
# rotate_macro.tcl : placed tile copy with one slice macro upright
# ============================================================================

# Input for the floorplan check's own failure test. The first mirrored slice
# macro is turned upright in place, so its pins face away from its channel.
read_db $::env(RESULTS_DIR)/$::env(DBC_STAGE).odb
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128" && [$inst getOrient] eq "MY"} {
    # A fixed macro cannot be turned, so it is released and fixed again.
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus $status
    utl::info FLW 980 "Turned [$inst getName] upright."
    break
  }
}
write_db $::env(RESULTS_DIR)/bad_macro.odb
