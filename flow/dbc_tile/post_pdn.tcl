# ============================================================================
# post_pdn.tcl : the partitions' M6 band, and an M5 keep-out along the pin
#                edge of each SRAM
# ============================================================================

source [file join $::env(DBC_FLOW) common route_band.tcl]

# The SRAMs obstruct M1 to M4 only, and their M4 supply pins run across the
# whole macro 48 nm from the pin edge, in line with some of the 24 nm signal
# pins. In run P14 the router reached read-data pins of the mirrored slice 2
# by M5 wires inside the macro's outline (sram_read_data[52] on M5 at
# x 89.628 um, 0.148 um inside the pin edge at 89.776 um) and dropped to M4
# there, onto the macro's VDD and VSS pins: 8 markers after the twelfth pass,
# and the 2 shorts that LVS reported (sign-off S17). Pins of the same macro
# facing the other way were reached from outside, on M3 and M4. An M5
# keep-out 0.6 um wide inside each pin edge, over the macro's height, leaves
# the pins reachable only from outside the macro. The macro grid's M5 straps
# start 1.0 um inside the edges and are not touched.
set keepout 0.6
set m5 [[$block getTech] findLayer M5]
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} { continue }
  set box [$inst getBBox]
  # The edge that the signal pins lie on, after the instance's orientation
  set west 0
  set east 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} { continue }
    set pin [$iterm getBBox]
    if {[$pin xMin] - [$box xMin] < [$box xMax] - [$pin xMax]} { incr west } else { incr east }
  }
  set width [expr {round($keepout * $dbu)}]
  if {$west >= $east} {
    set x_low [$box xMin]
    set x_high [expr {[$box xMin] + $width}]
  } else {
    set x_low [expr {[$box xMax] - $width}]
    set x_high [$box xMax]
  }
  odb::dbObstruction_create $block $m5 $x_low [$box yMin] $x_high [$box yMax]
  incr count
  utl::info FLW 975 [format "M5 keep-out on the %s pin edge of %s, x %.3f to %.3f um." \
    [expr {$west >= $east ? "west" : "east"}] [$inst getName] \
    [expr {$x_low / double($dbu)}] [expr {$x_high / double($dbu)}]]
}
utl::info FLW 976 "$count SRAM pin edges kept free of M5."
