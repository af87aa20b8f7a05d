# ============================================================================
# gate.tcl : constraint, macro and supply checks after global placement
# ============================================================================

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

# Constraints that match nothing
# The flow's SDC is read again with its messages captured. Every lookup that
# finds no object is reported by STA as "not found".
utl::teeStringBegin
read_sdc $::env(DBC_FLOW_SDC)
set sdc_messages [utl::teeStringEnd]
set unmatched 0
foreach line [split $sdc_messages "\n"] {
  if {[regexp {STA-\d+\].*not found} $line]} {
    incr unmatched
  }
}
if {$unmatched > 0} {
  lappend failures "$unmatched constraints match nothing"
}

# Unconstrained endpoints
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints
set setup_messages [utl::teeStringEnd]
if {[regexp {There (?:is|are) (\d+) unconstrained endpoint} $setup_messages -> count]} {
  lappend failures "$count unconstrained endpoints"
}

# Macro legality
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
    lappend failures "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macros $name and [$other getName] overlap"
    }
  }
  lappend macros $inst
}

# Supply connections
# Cells added by placement are joined by the grid's connection rules first.
# Every supply pin must then be on a supply net, and every grid shape must reach
# the partition's supply pins. Cells are not on their rows before detailed
# placement, so the grid is checked without them, and each macro must carry
# vias of both nets down onto the layer of its own supply pins.
global_connect
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
      incr loose
    }
  }
}
if {$loose > 0} {
  lappend failures "$loose supply pins are unconnected"
}

foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name -floorplanning} message]} {
    lappend failures "grid of $net_name is broken: $message"
  }
}

foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set vias {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        continue
      }
      set via [$wire getTechVia]
      if {$via eq "NULL"} {
        set via [$wire getBlockVia]
      }
      lappend vias [list [[$via getBottomLayer] getName] \
        [expr {([$wire xMin] + [$wire xMax]) / 2}] [expr {([$wire yMin] + [$wire yMax]) / 2}]]
    }
  }
  foreach macro $macros {
    set box [$macro getBBox]
    set pin_layers {}
    foreach mterm [[$macro getMaster] getMTerms] {
      if {[$mterm getSigType] eq [$net getSigType]} {
        foreach mpin [$mterm getMPins] {
          foreach shape [$mpin getGeometry] {
            lappend pin_layers [[$shape getTechLayer] getName]
          }
        }
      }
    }
    set found 0
    foreach via $vias {
      lassign $via layer x y
      if {$layer in $pin_layers && $x > [$box xMin] && $x < [$box xMax] &&
          $y > [$box yMin] && $y < [$box yMax]} {
        set found 1
        break
      }
    }
    if {!$found} {
      lappend failures "macro [$macro getName] has no [$net getName] connection"
    }
  }
}

# Verdict
if {[llength $failures] > 0} {
  foreach failure $failures {
    utl::warn FLW 950 "Gate: $failure."
  }
  utl::error FLW 951 "Global placement gate failed with [llength $failures] findings."
}
utl::info FLW 952 "Global placement gate passed."
