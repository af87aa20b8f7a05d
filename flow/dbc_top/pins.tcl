# ============================================================================
# pins.tcl : top port placement on the south edge
# ============================================================================

source $::env(DBC_FLOW)/common/pins.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]

# Interfaces in order along the edge
# The detection stream enters west of the detection list and the labels
# leave east of it, with the AHB slave, clocks and test ports beside them.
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
      if {$name ni $names} {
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
