# ============================================================================
# pins.tcl : distance tile port placement
# ============================================================================

source $::env(DBC_FLOW)/common/pins.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Chain edges
# Bit i of the chain sits at one height on both edges, so that a far tile's
# row output meets the near tile's chain input straight across the channel.
set chain_layers {M4 M6}
dbc_place_edge_pins [concat [dbc_port_bits chain_in_data*] [dbc_port_bits chain_in_type] \
  [dbc_port_bits chain_in_valid*]] east $chain_layers $::env(DBC_CHAIN_SPAN)
dbc_place_edge_pins [concat [dbc_port_bits row_out_data*] [dbc_port_bits row_out_type] \
  [dbc_port_bits row_out_valid*]] west $chain_layers $::env(DBC_CHAIN_SPAN)

# Frontier and status
# These lie on M6 in the reserved band, through which the top reaches the far
# tiles straight over the near tile. On M4 the top could reach them only by
# vias in the channels, and its nets went round the near tile on M2 (flat
# timing on S7: 364 um and -514.4 ps to the east far tile).
dbc_place_edge_pins [concat [dbc_port_bits frontier_bits*] [dbc_port_bits frontier_valid] \
  [dbc_port_bits status_idle] [dbc_port_bits status_matrix_done]] west M6 $::env(DBC_BAND_SPAN)

# South edge
# Every remaining port, with the clock in the middle of the edge.
set south {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE" && [$bterm getName] ne "core_clk"} {
    lappend south [$bterm getName]
  }
}
set south [dbc_bus_order $south]
set middle [expr {[llength $south] / 2}]
set south [linsert $south $middle core_clk]
dbc_place_edge_pins $south south M5 [list [expr {double([$core xMin]) / $dbu}] \
  [expr {double([$core xMax]) / $dbu}]]

dbc_check_pins_placed
