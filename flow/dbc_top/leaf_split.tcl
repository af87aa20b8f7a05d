# ============================================================================
# leaf_split.tcl : clock leaves split where the tree builder's clusters sprawl
# ============================================================================
#
# The top's registers stand in a strip along the whole row. The tree
# builder was given clusters of at most 15 um, yet 24 of its 282 leaf nets
# spanned more than 40 um (run T6: clknet_leaf_183_core_clk_regs drove 10
# registers over 153 um from 90 um away, and u_broadcast/side_epsilon[41]
# saw 84.2 ps of clock slew at TT against 60 ps in sign-off S14). Each such
# leaf is bisected along its longer side until every group spans at most
# DBC_LEAF_SPAN um; every group after the first gets a copy of the leaf
# buffer, driven from the same parent net and placed at the group's centre,
# so that the level of the tree and its latency stay as they were. The
# first group keeps the original buffer, which moves to its centre. The
# later detailed placement legalises them.

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set limit [expr {round($::env(DBC_LEAF_SPAN) * $unit)}]

proc dbc_leaf_span {sinks} {
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign [[$sink getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
               [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

# Groups of sinks, each within the limit in both directions
proc dbc_leaf_groups {sinks limit} {
  lassign [dbc_leaf_span $sinks] width height
  if {[llength $sinks] < 2 || ($width <= $limit && $height <= $limit)} {
    return [list $sinks]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set keyed {}
  foreach sink $sinks {
    lappend keyed [list [lindex [[$sink getInst] getLocation] $axis] $sink]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 $keyed] {
    lappend ordered [lindex $entry 1]
  }
  set half [expr {[llength $ordered] / 2}]
  return [concat [dbc_leaf_groups [lrange $ordered 0 [expr {$half - 1}]] $limit] \
                 [dbc_leaf_groups [lrange $ordered $half end] $limit]]
}

proc dbc_leaf_centre {inst sinks} {
  set x 0
  set y 0
  foreach sink $sinks {
    lassign [[$sink getInst] getLocation] sx sy
    incr x $sx
    incr y $sy
  }
  set count [llength $sinks]
  $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
  $inst setPlacementStatus PLACED
}

set leaves {}
foreach net [$block getNets] {
  if {[string match clknet_leaf_* [$net getName]]} {
    lappend leaves $net
  }
}

set split 0
set added 0
set widest 0
foreach net $leaves {
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend sinks $iterm
    }
  }
  if {$driver eq "" || [llength $sinks] < 2} {
    continue
  }
  lassign [dbc_leaf_span $sinks] width height
  set widest [expr {max($widest, $width + $height)}]
  set groups [dbc_leaf_groups $sinks $limit]
  if {[llength $groups] == 1} {
    continue
  }
  set buffer [$driver getInst]
  set master [$buffer getMaster]
  set input_net ""
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      set input_net [$iterm getNet]
      set input_name [[$iterm getMTerm] getName]
    }
  }
  if {$input_net in {"" NULL}} {
    utl::error FLW 975 "Leaf buffer [$buffer getName] has no input net."
  }
  set output_name [[$driver getMTerm] getName]
  dbc_leaf_centre $buffer [lindex $groups 0]
  set index 0
  foreach group [lrange $groups 1 end] {
    incr index
    set name "[$buffer getName]_split_$index"
    set copy [odb::dbInst_create $block $master $name]
    set copy_net [odb::dbNet_create $block "[$net getName]_split_$index"]
    $copy_net setSigType CLOCK
    [$copy findITerm $input_name] connect $input_net
    [$copy findITerm $output_name] connect $copy_net
    foreach sink $group {
      $sink disconnect
      $sink connect $copy_net
    }
    dbc_leaf_centre $copy $group
    incr added
  }
  incr split
}
utl::info FLW 976 [format "%d of %d clock leaves split into groups within %.1f um, %d leaf buffers added (widest leaf before: %.1f um half-perimeter)." \
  $split [llength $leaves] $::env(DBC_LEAF_SPAN) $added [expr {$widest / double($unit)}]]
