# ============================================================================
# partition_balance.tcl : core-clock trunk balanced to the partitions
# ============================================================================

# A partition's registers are clocked at its clock pin's arrival plus the
# insertion delay that its view gives as a clock tree path. The tree builder
# took the views' insertion into account only in part: on the routed top of
# the first pass the partitions' registers came 138 to 246 ps after the
# top's, and 76 ps apart among partitions (runs/layout.rst, run T2). This
# step runs on a level that holds partitions, after the tree is built and
# before the port budgets are read:
# - each partition pin that is early against the latest partition gets
#   delay stages in front of it alone;
# - the top's own register tree gets the same stages at each of its root
#   nets, the nets below which only the top's registers lie, so that the
#   top's registers meet the partitions' mean;
# - the top's SRAMs get those stages too, so that they keep their place
#   ahead of the registers that drive them.
# Arrivals are the slow corner's, with the placement estimates of the
# clock wires (set_rc.tcl).

set block [ord::get_db_block]
set partitions {}
set memories {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {[string match fakeram* [$master getName]]} {
    lappend memories $inst
  } else {
    lappend partitions $inst
  }
}

if {[llength $partitions] > 0} {
  set stage_cell $::env(DBC_BALANCE_CELL)
  # A stage in front of a partition pin or at the register tree's root gave
  # 30 to 41 ps at the slow corner on the top of the first pass, more than
  # DBC_BALANCE_STEP at the tile's clock gates.
  set step 35.0

  # Insertion delay of each partition, from its slow view
  set insertions {}
  foreach file $::env(DBC_SLOW_VIEWS) {
    set handle [open $file]
    set text [read $handle]
    close $handle
    if {![regexp {max_clock_tree_path;[^\}]*values\("([-0-9.]+)"\)} $text -> value]} {
      utl::error FLW 950 "No clock tree path in $file."
    }
    if {![regexp {time_unit\s*:\s*"1([pn]s)"} $text -> unit]} {
      utl::error FLW 951 "No time unit in $file."
    }
    set cell [regsub {_slow\.lib$} [file tail $file] {}]
    dict set insertions $cell [expr {$unit eq "ns" ? $value * 1000.0 : $value}]
  }

  # Sinks below a clock net: top registers, SRAMs and partition pins
  proc dbc_sink_counts {net} {
    set counts [dict create register 0 memory 0 partition 0]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        dict incr counts [expr {[string match fakeram* [$master getName]] ? "memory" : "partition"}]
        continue
      }
      if {[$master isSequential] && ![string match ICG* [$master getName]]} {
        dict incr counts register
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          dict for {kind count} [dbc_sink_counts [$output getNet]] {
            dict incr counts $kind $count
          }
        }
      }
    }
    return $counts
  }

  # The highest nets of the core clock below which only registers lie
  proc dbc_register_roots {net} {
    set counts [dbc_sink_counts $net]
    if {[dict get $counts partition] == 0 && [dict get $counts memory] == 0} {
      return [expr {[dict get $counts register] > 0 ? [list $net] : {}}]
    }
    set roots {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || [[$inst getMaster] isSequential]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend roots {*}[dbc_register_roots [$output getNet]]
        }
      }
    }
    return $roots
  }

  proc dbc_pin_arrival {pin_name} {
    set pin [sta::find_pin $pin_name]
    if {$pin eq "NULL" || $pin eq ""} {
      utl::error FLW 952 "No pin $pin_name."
    }
    set path [sta::vertex_worst_arrival_path [lindex [$pin vertices] 0] max]
    if {$path eq "NULL" || $path eq ""} {
      utl::error FLW 953 "No clock arrival at $pin_name."
    }
    return [sta::time_sta_ui [$path arrival]]
  }

  proc dbc_delay_pin {pin_name stages tag} {
    for {set index 0} {$index < $stages} {incr index} {
      set base [regsub -all {[^A-Za-z0-9_]+} $pin_name _]
      insert_buffer -buffer_cell $::env(DBC_BALANCE_CELL) -load_pins [get_pins $pin_name] \
        -buffer_name "${base}_${tag}_$index" -net_name "${base}_net_${tag}_$index"
    }
  }

  # Arrivals: each partition's registers, and the mean of the top's own
  proc dbc_group_arrivals {partitions insertions} {
    set block [ord::get_db_block]
    estimate_parasitics -placement
    report_checks -path_delay max -group_path_count 1 > /dev/null
    set arrivals {}
    foreach inst $partitions {
      set name [$inst getName]
      set master [[$inst getMaster] getName]
      if {![dict exists $insertions $master]} {
        utl::error FLW 954 "No slow view gives the insertion delay of $master."
      }
      dict set arrivals $name [expr {[dbc_pin_arrival $name/core_clk] + [dict get $insertions $master]}]
    }
    set sum 0.0
    set count 0
    foreach cell [all_registers -clock core_clk -cells] {
      set inst [sta::sta_to_db_inst $cell]
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      set sum [expr {$sum + [dbc_pin_arrival "[$inst getName]/CLK"]}]
      incr count
    }
    if {$count == 0} {
      utl::error FLW 955 "No top registers on core_clk."
    }
    dict set arrivals top_registers [expr {$sum / $count}]
    utl::info FLW 956 "Core-clock arrivals over $count top registers and [llength $partitions] partitions."
    return $arrivals
  }

  # Up to three passes. A stage's delay depends on its load, so the first
  # pass rounds down with the nominal step, and later passes use the delay
  # that each group's stages gave in the pass before.
  set root_net [[$block findBTerm core_clk] getNet]
  set steps {}
  set added {}
  set previous {}
  for {set pass 1} {$pass <= 3} {incr pass} {
    set arrivals [dbc_group_arrivals $partitions $insertions]
    dict for {group arrival} $arrivals {
      if {[dict exists $added $group] && [dict get $added $group] > 0} {
        set measured [expr {($arrival - [dict get $previous $group]) / [dict get $added $group]}]
        if {$measured > 5.0} {
          dict set steps $group $measured
        }
      }
    }
    # The target is the latest group of the first pass; a group that a
    # later pass finds beyond it keeps its stages.
    if {$pass == 1} {
      set target -1e9
      dict for {group arrival} $arrivals {
        set target [expr {max($target, $arrival)}]
      }
    }
    set added {}
    set total 0
    dict for {group arrival} $arrivals {
      set group_step [expr {[dict exists $steps $group] ? [dict get $steps $group] : $step}]
      set gap [expr {($target - $arrival) / $group_step}]
      set stages [expr {max(0, $pass == 1 ? int(floor($gap)) : int(round($gap)))}]
      dict set added $group $stages
      incr total $stages
      utl::info FLW 957 [format "Pass %d: %-20s at %.1f ps, %+.1f ps from the target, %d stages of %.1f ps" \
        $pass $group $arrival [expr {$arrival - $target}] $stages $group_step]
      if {$stages == 0} {
        continue
      }
      if {$group ne "top_registers"} {
        dbc_delay_pin $group/core_clk $stages "trunk_$pass"
        continue
      }
      set roots [dbc_register_roots $root_net]
      utl::info FLW 958 "  top registers: stages at [llength $roots] root nets and at [llength $memories] SRAMs"
      foreach net $roots {
        set base [regsub -all {[^A-Za-z0-9_]+} [$net getName] _]
        for {set index 0} {$index < $stages} {incr index} {
          insert_buffer -buffer_cell $stage_cell -net [sta::find_net [$net getName]] \
            -buffer_name "${base}_top_${pass}_$index" -net_name "${base}_net_top_${pass}_$index"
        }
      }
      foreach inst $memories {
        dbc_delay_pin "[$inst getName]/clk" $stages "top_$pass"
      }
    }
    set previous $arrivals
    if {$total == 0} {
      break
    }
  }
  set arrivals [dbc_group_arrivals $partitions $insertions]
  set low 1e9
  set high -1e9
  dict for {group arrival} $arrivals {
    set low [expr {min($low, $arrival)}]
    set high [expr {max($high, $arrival)}]
    utl::info FLW 959 [format "Balanced: %-20s at %.1f ps" $group $arrival]
  }
  utl::info FLW 959 [format "Balanced: spread %.1f ps at the slow corner." [expr {$high - $low}]]
}
