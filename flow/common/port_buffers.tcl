# ============================================================================
# port_buffers.tcl : the flow's port buffers back beside their ports
# ============================================================================
#
# The flow buffers the ports before global placement, so the placer pulls
# each input buffer to the loads of its net and each output buffer to its
# driver, and leaves the port net itself as the long wire: it is driven by
# the constraints' driving cell, out of the repair's reach (sign-off S12:
# chain_in_data[148] ran 138 um from its pin to input248, 0.396 ns of slew,
# one of 92 pins over the limit). Each port buffer is moved here to its
# pin, so that the long wire hangs on a buffer that the repair can size and
# split. Clock ports have no port buffer.

# Only the levels in DBC_PORT_BUFFER_LEVELS: the propagation partition's
# chain pins stand packed in its south-west corner, and with their port
# buffers moved there global routing overflowed by 232 in that corner
# (run P13), where the placer's spread had routed.
if {[lsearch $::env(DBC_PORT_BUFFER_LEVELS) $::env(DESIGN_NAME)] < 0} {
  utl::info FLW 972 "Port buffers left where the placer put them."
  return
}

# A level can name the ports whose buffers move (DBC_PORT_BUFFER_PORTS,
# glob patterns). The tile moves its row-chain and scan-out buffers only:
# with its frontier buffers moved as well into the 8.64 um west gap beside
# the slice row, the global route after the hold repair did not finish in
# an hour (run P13).
set patterns {*}
if {[info exists ::env(DBC_PORT_BUFFER_PORTS)]} {
  set patterns $::env(DBC_PORT_BUFFER_PORTS)
}

set block [ord::get_db_block]
set moved 0
set farthest 0.0
set farthest_name ""
set dbu [$block getDbUnitsPerMicron]

foreach bterm [$block getBTerms] {
  set listed 0
  foreach pattern $patterns {
    if {[string match $pattern [$bterm getName]]} {
      set listed 1
    }
  }
  if {!$listed} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    continue
  }
  set iterm [lindex $iterms 0]
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {![string match BUF* [$master getName]]} {
    continue
  }
  # An input port's buffer reads the port net; an output port's buffer
  # drives it.
  set direction [$bterm getIoType]
  if {$direction eq "INPUT" && ![$iterm isInputSignal]} {
    continue
  }
  if {$direction eq "OUTPUT" && ![$iterm isOutputSignal]} {
    continue
  }
  if {$direction ni {INPUT OUTPUT}} {
    continue
  }
  if {[$inst isFixed]} {
    continue
  }
  lassign [$inst getLocation] old_x old_y
  dbc_place_at_port $inst $bterm
  lassign [$inst getLocation] new_x new_y
  set distance [expr {(abs($new_x - $old_x) + abs($new_y - $old_y)) / double($dbu)}]
  if {$distance > $farthest} {
    set farthest $distance
    set farthest_name [$inst getName]
  }
  incr moved
}
utl::info FLW 970 [format "%d port buffers moved to their pins, farthest %s by %.1f um." \
  $moved $farthest_name $farthest]
