# ============================================================================
# pins.tcl : place port bits along one edge by rule
# ============================================================================

# Port names in bus order: by base name, then by bit
proc dbc_bus_order {names} {
  set entries {}
  foreach name $names {
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
      lappend entries [list $base $index $name]
    } else {
      lappend entries [list $name -1 $name]
    }
  }
  set ordered {}
  foreach entry [lsort -index 0 [lsort -index 1 -integer $entries]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# Port bits matching a pattern, in bus order
proc dbc_port_bits {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [dbc_bus_order $names]
}

# Nearest track of a layer, whose tracks are evenly spaced
proc dbc_snap_to_track {layer_name position along_x} {
  global dbc_track_cache
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set key "$layer_name,$along_x"
  if {![info exists dbc_track_cache($key)]} {
    set grid [$block findTrackGrid [[$block getTech] findLayer $layer_name]]
    if {$along_x} {
      set dbc_track_cache($key) [$grid getGridX]
    } else {
      set dbc_track_cache($key) [$grid getGridY]
    }
  }
  set tracks $dbc_track_cache($key)
  set target [expr {round($position * $dbu)}]
  set first [lindex $tracks 0]
  set step [expr {[lindex $tracks 1] - $first}]
  set index [expr {round(double($target - $first) / $step)}]
  set index [expr {max(0, min([llength $tracks] - 1, $index))}]
  set best [lindex $tracks $index]
  return [expr {double($best) / $dbu}]
}

# Spread pins evenly over a span of one edge, alternating layers. The offset
# shifts every pin by that fraction of the step, so that two sets placed with
# offsets 0 and 0.5 interleave.
proc dbc_place_edge_pins {names edge layers span {offset 0.0}} {
  set count [llength $names]
  if {$count == 0} {
    return
  }
  set block [ord::get_db_block]
  set tech [$block getTech]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  lassign $span low high
  set step [expr {($high - $low) / double($count)}]
  set depth 0.240

  for {set k 0} {$k < $count} {incr k} {
    set layer [lindex $layers [expr {$k % [llength $layers]}]]
    set width [expr {double([[$tech findLayer $layer] getWidth]) / $dbu}]
    set position [expr {$low + ($k + 0.5 + $offset) * $step}]
    switch $edge {
      west {
        set y [dbc_snap_to_track $layer $position 0]
        set location [list [expr {double([$die xMin]) / $dbu}] $y]
        set size [list $depth $width]
      }
      east {
        set y [dbc_snap_to_track $layer $position 0]
        set location [list [expr {double([$die xMax]) / $dbu}] $y]
        set size [list $depth $width]
      }
      south {
        set x [dbc_snap_to_track $layer $position 1]
        set location [list $x [expr {double([$die yMin]) / $dbu}]]
        set size [list $width $depth]
      }
      north {
        set x [dbc_snap_to_track $layer $position 1]
        set location [list $x [expr {double([$die yMax]) / $dbu}]]
        set size [list $width $depth]
      }
    }
    place_pin -pin_name [lindex $names $k] -layer $layer -location $location \
      -pin_size $size -force_to_die_boundary
  }
}

# Every port must have been placed by the level's own rules
proc dbc_check_pins_placed {} {
  set missing {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$bterm getFirstPinPlacementStatus] ni {PLACED FIRM LOCKED FIXED COVER}} {
      lappend missing [$bterm getName]
    }
  }
  if {[llength $missing] > 0} {
    utl::error FLW 920 "Ports without a place: [lrange $missing 0 9] ([llength $missing] in all)."
  }
}
