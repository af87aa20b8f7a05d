# ============================================================================
# clock_balance.tcl : gated clock branches delayed to the free tree
# ============================================================================

# The tree builder hangs clock gates on the macro tree and delays the free
# register tree to match the SRAMs, so registers behind a gate came out up
# to 88 ps (FF) ahead of free ones, and port inputs could not be held. Each
# gate's branch gets buffers at the gate output until its mean arrival at
# the slow corner meets the free registers' mean.
set block [ord::get_db_block]
set stage_cell $::env(DBC_BALANCE_CELL)

proc dbc_arrival {pin_name} {
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL" || $pin eq ""} {
    utl::error FLW 945 "No pin $pin_name."
  }
  set path [sta::vertex_worst_arrival_path [lindex [$pin vertices] 0] max]
  if {$path eq "NULL" || $path eq ""} {
    utl::error FLW 941 "No clock arrival at $pin_name."
  }
  return [sta::time_sta_ui [$path arrival]]
}

# The clock gate that a register's clock passes through, if any
proc dbc_gate_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set cell [$driver getInst]
    if {[string match ICG* [[$cell getMaster] getName]]} {
      return [$cell getName]
    }
    set input [$cell findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc dbc_group_means {} {
  set block [ord::get_db_block]
  set sums {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set gate [dbc_gate_of $inst]
    dict incr counts $gate
    set arrival [dbc_arrival "[$inst getName]/CLK"]
    if {[dict exists $sums $gate]} {
      dict set sums $gate [expr {[dict get $sums $gate] + $arrival}]
    } else {
      dict set sums $gate $arrival
    }
  }
  set means {}
  dict for {gate sum} $sums {
    dict set means $gate [expr {$sum / [dict get $counts $gate]}]
  }
  return $means
}

# Two passes, the second one trimming what the first one estimated
for {set pass 1} {$pass <= 2} {incr pass} {
  estimate_parasitics -placement
  report_checks -path_delay max -group_path_count 1 > /dev/null
  set means [dbc_group_means]
  if {![dict exists $means ""]} {
    utl::error FLW 942 "No free registers to balance the clock gates to."
  }
  set target [dict get $means ""]
  utl::info FLW 943 [format "Pass %d: free registers' mean clock arrival %.1f ps." $pass $target]

  dict for {gate mean} $means {
    if {$gate eq ""} {
      continue
    }
    set late [expr {$target - $mean}]
    utl::info FLW 944 [format "  %-40s mean %.1f ps, %+.1f ps from the free registers" $gate $mean [expr {-$late}]]
    set stages [expr {int(round($late / $::env(DBC_BALANCE_STEP)))}]
    set net [[[$block findInst $gate] findITerm GCLK] getNet]
    set base [regsub -all {[^A-Za-z0-9_]+} $gate _]
    for {set index 0} {$index < $stages} {incr index} {
      set suffix "balance_${pass}_$index"
      insert_buffer -buffer_cell $stage_cell -net [sta::find_net [$net getName]] \
        -buffer_name "${base}_$suffix" -net_name "${base}_net_$suffix"
    }
  }
}
