# ============================================================================
# eco_procs.tcl : procedures of the top's own ECO steps (sourced by the
# eco_N_*.tcl steps, not a step itself): slew and capacitance misses pin by
# pin for the judges, and the routing of changed nets
# ============================================================================

# A judge that counted the pins over a limit kept the pin ECO of run T11M:
# it buffered the seven slew pins of its base, and a pin that had read
# 298.4 ps there rose to 325.6 ps over the 320 ps limit, one against seven.
# The judges here compare each pin over a limit with the same pin in the
# base, so that a repair cannot move a miss to a new pin unseen.

# The timer's misses in the session as it stands: a dict from "slew PIN" or
# "capacitance PIN" to the slack in the timer's units
proc dbc_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators -digits 2
  set text [sta::redirect_string_end]
  set found [dbc_violators_parse $text]
  dbc_violators_count $found [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] report
  return $found
}

# The rows read must be as many as the timer's counts
proc dbc_violators_count {violators slew capacitance source} {
  foreach {kind count} [list slew $slew capacitance $capacitance] {
    set rows [llength [dict keys $violators "$kind *"]]
    if {$rows != $count} {
      utl::error FLW 873 "$rows $kind rows read from the $source against $count counted."
    }
  }
}

# The same from a report that holds report_check_types output among other
# reports. Rows count only inside a "max slew" or "max capacitance" table.
# A row that breaks the form is an error, as is a missing table when the
# timer counts misses of its kind.
proc dbc_violators_parse {text} {
  set found {}
  set section ""
  foreach line [split $text "\n"] {
    if {[regexp {^max slew\s*$} $line]} {
      set section slew
      continue
    }
    if {[regexp {^max capacitance\s*$} $line]} {
      set section capacitance
      continue
    }
    if {$section eq ""} {
      continue
    }
    if {[regexp {^\s*$} $line] || [regexp {^Pin\s} $line] || [regexp {^-+\s*$} $line]} {
      continue
    }
    if {[regexp {^(\S+)(?:\s+\((?:input|output|bidirect)\))?\s+([-0-9.]+)\s+([-0-9.]+)\s+(-[0-9.]+)\s+\(VIOLATED\)\s*$} \
           $line -> pin limit value slack]} {
      dict set found "$section $pin" $slack
      continue
    }
    if {[regexp {\((MET|VIOLATED)\)} $line]} {
      utl::error FLW 870 "Unparsed check report line: $line"
    }
    # A line outside the tables (a path report follows them)
    set section ""
  }
  return $found
}

proc dbc_violators_write {violators path} {
  set handle [open $path w]
  dict for {key slack} $violators {
    puts $handle "$key $slack"
  }
  close $handle
}

proc dbc_violators_read {path} {
  if {![file exists $path]} {
    utl::error FLW 871 "No violator list $path."
  }
  set found {}
  set handle [open $path]
  foreach line [split [read $handle] "\n"] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {![regexp {^(slew|capacitance) (\S+) (-[0-9.]+)$} $line -> kind pin slack]} {
      utl::error FLW 872 "Unparsed line in $path: $line"
    }
    dict set found "$kind $pin" $slack
  }
  close $handle
  return $found
}

# Pins over a limit in the result that were not over it in the base, or are
# further over it than there: a list of "kind pin result-slack base-slack"
proc dbc_violators_worse {base result} {
  set worse {}
  dict for {key slack} $result {
    if {![dict exists $base $key]} {
      lappend worse [list {*}$key $slack none]
    } elseif {$slack < [dict get $base $key]} {
      lappend worse [list {*}$key $slack [dict get $base $key]]
    }
  }
  return $worse
}

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------

# Only the changed nets lose their wires, so that the clock nets and every
# other net keep the routes that the base was timed with. A version of the
# pin ECO that routed the whole level again (from a fresh global route)
# moved the partitions' clock pins enough to leave -7.8 ps of hold at scan
# inputs that had taken a delay cell, and left 34 slew pins on long wires
# between repeaters (the judge kept the base). global_route
# -start_incremental must have run before the edits.
proc dbc_eco_route {names drc_report} {
  set block [ord::get_db_block]
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  utl::info FLW 851 "[llength $names] changed nets lose their wires."
  global_route -end_incremental

  # A pin next to new cells can lose its access point (DRT-1231): that
  # cell's nets lose their wires too, and the router runs again.
  for {set attempt 1} {$attempt <= 4} {incr attempt} {
    if {![catch {detailed_route -output_drc $drc_report -verbose 1} message]} {
      break
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $message]
    if {$attempt == 4 || [llength $pins] == 0} {
      error $message
    }
    set pin_name [lindex $pins end]
    set inst [$block findInst [regsub {/[^/]+$} [regsub -all {\\} $pin_name {}] {}]]
    if {$inst eq "NULL"} {
      error "No instance for $pin_name: $message"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    utl::warn FLW 855 "No access point at $pin_name; its cell's nets are routed again."
  }
}

# Cells of the database as loaded, held in place while new cells are
# legalised
proc dbc_eco_placed {} {
  set placed {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend placed $inst
    }
  }
  return $placed
}

proc dbc_eco_legalise {earlier} {
  foreach inst $earlier {
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  foreach inst $earlier {
    $inst setPlacementStatus PLACED
  }
  check_placement
}
