# ============================================================================
# pins.tcl : propagation partition port placement
# ============================================================================

source $::env(DBC_FLOW)/common/pins.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Tile k's frontier slice and status, in the order the tile uses
proc tile_side_pins {tile} {
  set names {}
  for {set bit 0} {$bit < 256} {incr bit} {
    lappend names "frontier_bits\[[expr {256 * $tile + $bit}]\]"
  }
  lappend names "frontier_valid\[$tile\]" "tile_idle\[$tile\]" "tile_matrix_done\[$tile\]"
  return $names
}

# Chain inputs
# They stand at the heights of the near tiles' row outputs.
set chain_layers {M4 M6}
dbc_place_edge_pins [concat [dbc_port_bits chain0_data*] [dbc_port_bits chain0_type] \
  [dbc_port_bits chain0_valid*]] west $chain_layers $::env(DBC_CHAIN_SPAN)
dbc_place_edge_pins [concat [dbc_port_bits chain1_data*] [dbc_port_bits chain1_type] \
  [dbc_port_bits chain1_valid*]] east $chain_layers $::env(DBC_CHAIN_SPAN)

# Frontier and status
# A near tile's pins face their partners at the same heights. The far
# tile's pins sit half a step above, between them, and its nets leave
# through the reserved band over the near tile. All lie on M6, as the
# tiles' pins do.
dbc_place_edge_pins [tile_side_pins 1] west M6 $::env(DBC_BAND_SPAN) 0.0
dbc_place_edge_pins [tile_side_pins 0] west M6 $::env(DBC_BAND_SPAN) 0.5
dbc_place_edge_pins [tile_side_pins 2] east M6 $::env(DBC_BAND_SPAN) 0.0
dbc_place_edge_pins [tile_side_pins 3] east M6 $::env(DBC_BAND_SPAN) 0.5

# South edge
set south {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE" && [$bterm getName] ne "core_clk"} {
    lappend south [$bterm getName]
  }
}
set south [dbc_bus_order $south]
set south [linsert $south [expr {[llength $south] / 2}] core_clk]
dbc_place_edge_pins $south south M5 [list [expr {double([$core xMin]) / $dbu}] \
  [expr {double([$core xMax]) / $dbu}]]

dbc_check_pins_placed
