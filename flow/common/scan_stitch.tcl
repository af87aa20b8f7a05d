# ============================================================================
# scan_stitch.tcl : scan chains by clock domain and placement
# ============================================================================

# DBC_SCAN_CHAINS lists each clock port with the scan bits of its chains,
# for example "core_clk {0 1} fabric_clk {2}". Chains split a domain's flops
# into strips of equal count from west to east, and each strip is walked up
# its west half and down its east half, so that a chain starts and ends near
# the south edge where its ports are.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]
set max_length 1200
set band_height [expr {round(4.32 * $dbu)}]

proc dbc_clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set input [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set input [$inst findITerm A]
    } else {
      return ""
    }
    set net [$input getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

proc dbc_port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 990 "No port $name."
  }
  return [list $bterm [$bterm getNet]]
}

# Scan flops by domain
set domains {}
set unclocked 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set root [expr {$clock_net eq "NULL" ? "" : [dbc_clock_root $clock_net]}]
  if {$root eq ""} {
    incr unclocked
    utl::warn FLW 991 "[$inst getName] has no clock port behind it."
    continue
  }
  dict lappend domains $root $inst
}
if {$unclocked > 0} {
  utl::error FLW 992 "$unclocked scan flops have no clock port behind them."
}

set scan_enable [$block findNet scan_en]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set gate_master [$db findMaster AND2x2_ASAP7_75t_R]
set port_buffer_master [$db findMaster BUFx4_ASAP7_75t_R]

# A cell placed at the centre of a port's pin, inside the core
proc dbc_place_at_port {inst bterm} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

dict for {clock bits} $::env(DBC_SCAN_CHAINS) {
  if {![dict exists $domains $clock]} {
    utl::error FLW 993 "No scan flops on $clock."
  }
  set flops [dict get $domains $clock]
  dict unset domains $clock
  set chain_count [llength $bits]
  set per_chain [expr {([llength $flops] + $chain_count - 1) / $chain_count}]
  if {$per_chain > $max_length} {
    utl::error FLW 994 "$clock needs chains of $per_chain flops, over $max_length."
  }

  # Strips west to east, taken by the chains in the order of their ports
  set ordered_bits [lsort -command [list apply {{a b} {
    set block [ord::get_db_block]
    set xa [[[$block findBTerm "scan_in\[$a\]"] getBBox] xMin]
    set xb [[[$block findBTerm "scan_in\[$b\]"] getBBox] xMin]
    expr {$xa - $xb}
  }}] $bits]
  set by_x {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    lappend by_x [list $x $y $inst]
  }
  set by_x [lsort -integer -index 0 $by_x]

  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set bit [lindex $ordered_bits $chain]
    set strip [lrange $by_x [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    set middle [lindex $strip [expr {[llength $strip] / 2}] 0]

    # Up the west half, down the east half
    set keyed {}
    foreach entry $strip {
      lassign $entry x y inst
      set band [expr {$y / $band_height}]
      if {$x < $middle} {
        set half 0
        set along [expr {$band % 2 ? -$x : $x}]
      } else {
        set half 1
        set band [expr {-$band}]
        set along [expr {$band % 2 ? $x : -$x}]
      }
      lappend keyed [list $half $band $along $inst]
    }
    set order {}
    foreach entry [lsort -integer -index 2 $keyed] {
      lappend order $entry
    }
    set order [lsort -integer -index 1 $order]
    set order [lsort -integer -index 0 $order]

    # A chain must not end on a synchronizer's first stage, whose output
    # would then reach the port from an asynchronous input.
    set last [lindex $order end 3]
    if {[string match *stage_first* [$last getName]]} {
      set order [linsert [lrange $order 0 end-1] end-1 [lindex $order end]]
    }

    # Stitch
    # The flow buffers the ports before placement, when scan_in is still
    # unread, so each scan input gets its port buffer here, beside the port:
    # without it the first flop's scan input hung on the port net, out of
    # reach of the hold repair's delay cells (sign-offs S9 and S10: no port
    # buffer on scan_in, hold -65.7 ps and -77.8 ps there).
    lassign [dbc_port_net "scan_in\[$bit\]"] in_bterm port_net
    if {$port_net eq "NULL"} {
      set port_net [odb::dbNet_create $block "scan_in_$bit"]
      $in_bterm connect $port_net
    }
    set source [odb::dbNet_create $block "scan_in_buffered_$bit"]
    set in_buffer [odb::dbInst_create $block $port_buffer_master "scan_in_buffer_$bit"]
    [$in_buffer findITerm A] connect $port_net
    [$in_buffer findITerm Y] connect $source
    dbc_place_at_port $in_buffer $in_bterm
    foreach entry $order {
      set inst [lindex $entry 3]
      set scan_input [$inst findITerm SI]
      $scan_input disconnect
      $scan_input connect $source
      set output [$inst findITerm QN]
      set source [$output getNet]
      if {$source eq "NULL"} {
        set source [odb::dbNet_create $block "[$inst getName]_scan_qn"]
        $output connect $source
      }
    }

    # Port driver
    # Partitions drive their scan_out bits through a buffer. The top gates
    # its own chains with scan_en, like the partitions' chains in the RTL.
    lassign [dbc_port_net "scan_out\[$bit\]"] out_bterm sink
    if {$sink ne "NULL"} {
      foreach iterm [$sink getITerms] {
        if {[$iterm isOutputSignal]} {
          $iterm disconnect
        }
      }
    } else {
      set sink [odb::dbNet_create $block "scan_out_$bit"]
      $out_bterm connect $sink
    }
    if {$::env(DESIGN_NAME) eq "dbc_top"} {
      set driver [odb::dbInst_create $block $gate_master "scan_out_gate_$bit"]
      [$driver findITerm A] connect $source
      [$driver findITerm B] connect $scan_enable
    } else {
      set driver [odb::dbInst_create $block $buffer_master "scan_out_buffer_$bit"]
      [$driver findITerm A] connect $source
    }
    lassign [[lindex $order end 3] getLocation] last_x last_y
    $driver setLocation $last_x $last_y
    $driver setPlacementStatus PLACED
    if {$::env(DESIGN_NAME) eq "dbc_top"} {
      # The gate stands by the last flop; a buffer beside the port drives
      # the port (sign-off S11: scan_out 40 to 43 had no port buffer).
      set gated [odb::dbNet_create $block "scan_out_gated_$bit"]
      [$driver findITerm Y] connect $gated
      set out_buffer [odb::dbInst_create $block $port_buffer_master "scan_out_buffer_$bit"]
      [$out_buffer findITerm A] connect $gated
      [$out_buffer findITerm Y] connect $sink
      dbc_place_at_port $out_buffer $out_bterm
    } else {
      [$driver findITerm Y] connect $sink
    }
    utl::info FLW 995 "Chain $bit on $clock: [llength $order] flops."
  }
}

# Every scan flop must be on a chain
if {[dict size $domains] > 0} {
  dict for {clock flops} $domains {
    utl::warn FLW 996 "$clock has [llength $flops] scan flops and no chain."
  }
  utl::error FLW 997 "Scan flops left off the chains."
}

# Tie cells left without a load
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set used 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
      set used 1
    }
  }
  if {!$used} {
    odb::dbInst_destroy $inst
  }
}
