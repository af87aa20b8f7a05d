# ============================================================================
# scan_replace.tcl : swap every plain flop for its scan twin
# ============================================================================

# The stock scan_replace fails on this platform, so flops are replaced in
# the database. DFFHQNx1 to x3 have SDFHx1 to x3 as twins, which add SE and
# SI. The twin has more pins, so each flop is rebuilt under its own name. The
# reset synchronizer's DFFASRHQNx1 stages have no twin and stay out of the
# chains.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 910 "No scan_en net to drive the scan enables."
}

set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQN(x[123])_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive flavor]} {
    lappend flops [list $inst "SDFH${drive}_ASAP7_75t_${flavor}"]
  }
}

foreach entry $flops {
  lassign $entry inst twin_name
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    utl::error FLW 911 "No scan twin $twin_name."
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }

  # Scan pins
  # SI takes the flop's own output until the chains are stitched, so that no
  # input floats and QN already carries the load of its chain successor.
  [$scan_flop findITerm SE] connect $scan_enable
  set output [dict get $nets QN]
  if {$output eq "NULL"} {
    set output $scan_enable
  }
  [$scan_flop findITerm SI] connect $output
}
utl::info FLW 912 "Replaced [llength $flops] flops with scan flops."

# Leftover flops
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} {
    continue
  }
  if {[string match SDFH* [$master getName]]} {
    continue
  }
  if {[string match DFFASRHQN* [$master getName]]} {
    continue
  }
  utl::warn FLW 913 "[$inst getName] ([$master getName]) stays a plain flop."
}
