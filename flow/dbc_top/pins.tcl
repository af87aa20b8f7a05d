# ============================================================================
# pins.tcl : top port placement on the south edge
# ============================================================================

source $::env(DBC_FLOW)/common/pins.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]

# Scan bits of the partitions' chains
# Each partition's eight chains enter and leave under the partition itself,
# so that no scan path crosses the die. From one group at the east end of
# the span, scan_in[5] reached the west far tile 199.6 ps late at SS in the
# functional mode, where the partitions' scan inputs keep their setup checks
# (sign-off run S6). The RTL gives chains 0 to 7 to the west far tile, 8 to
# 15 to the west near tile, 16 to 23 to the east near tile, 24 to 31 to the
# east far tile and 32 to 39 to the propagation partition. The partitions'
# places repeat those of macros.tcl: the row from west to east, one channel
# apart.
set chains_of {
  u_tile_west_far  0
  u_tile_west_near 8
  u_propagation    32
  u_tile_east_near 16
  u_tile_east_far  24
}
set channel $::env(DBC_CHANNEL)
set x [expr {$core_left + $channel}]
set partition_scan {}
foreach {name first} $chains_of {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 973 "No partition instance $name."
  }
  set width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
  set bits {}
  for {set chain $first} {$chain < $first + 8} {incr chain} {
    lappend bits "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  dbc_place_edge_pins $bits south M5 [list [expr {$x + 0.3 * $width}] [expr {$x + 0.7 * $width}]]
  set partition_scan [concat $partition_scan $bits]
  set x [expr {$x + $width + $channel}]
}

# Interfaces in order along the edge
# The detection stream enters west of the detection list and the labels
# leave east of it, with the AHB slave, clocks and test ports beside them.
# The top's own scan chains stand with the test ports.
set groups {
  {hsel haddr* htrans* hwrite hsize* hwdata* hready hreadyout hrdata* hresp irq}
  {fabric_clk fabric_rst_n}
  {s_axis_*}
  {core_clk core_rst_n}
  {m_axis_*}
  {bist_* test_mode scan_en}
  {scan_in* scan_out*}
}
set names {}
foreach group $groups {
  foreach pattern $group {
    foreach name [dbc_port_bits $pattern] {
      if {$name ni $names && $name ni $partition_scan} {
        lappend names $name
      }
    }
  }
}

# The pins take the middle three fifths of the edge, under the strip.
set span [expr {$core_right - $core_left}]
dbc_place_edge_pins $names south M5 [list [expr {$core_left + 0.2 * $span}] \
  [expr {$core_left + 0.8 * $span}]]

dbc_check_pins_placed
