# ============================================================================
# flat_timing.tcl : one mode and corner of the flat engine
# ============================================================================

proc fail {message} {
  puts "FLAT ERROR: $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

proc input {path} {
  if {![file isfile $path]} {
    fail "missing input $path"
  }
  return $path
}

set mode      [setting DBC_FLAT_MODE]
set corner    [setting DBC_FLAT_CORNER]
set layout    [setting DBC_FLAT_LAYOUT]
set platform  [setting DBC_FLAT_PLATFORM]
set sdc_dir   [setting DBC_FLAT_CONSTRAINTS]
set reports   [setting DBC_FLAT_REPORTS]
file mkdir $reports

# ----------------------------------------------------------------------------
# Inputs of each level
# ----------------------------------------------------------------------------

# The sign-off command keeps one extraction for each corner, and ORFS one
# for the whole level. The hand-off folder holds every level's files side by
# side, named by module.
proc level_files {folder module} {
  global layout corner
  switch $layout {
    signoff {
      return [list [input $folder/layout/final.v] [input $folder/parasitics/$corner.spef]]
    }
    orfs {
      return [list [input $folder/results/6_final.v] [input $folder/results/6_final.spef]]
    }
    handoff {
      return [list [input $folder/netlist/$module.v] [input $folder/spef/$module.$corner.spef]]
    }
    default {
      fail "unknown layout $layout, expected signoff, orfs or handoff"
    }
  }
}

lassign [level_files [setting DBC_FLAT_TOP] dbc_top] top_netlist top_spef
lassign [level_files [setting DBC_FLAT_TILE] dbc_tile] tile_netlist tile_spef
lassign [level_files [setting DBC_FLAT_PROPAGATION] dbc_propagation] propagation_netlist propagation_spef
set sdc [input $sdc_dir/dbc_top.$mode.sdc]

set partitions {
  u_tile_west_far  dbc_tile
  u_tile_west_near dbc_tile
  u_tile_east_near dbc_tile
  u_tile_east_far  dbc_tile
  u_propagation    dbc_propagation
}

# ----------------------------------------------------------------------------
# Liberty of the corner
# ----------------------------------------------------------------------------

# Cell groups and releases as the platform lists them
set groups {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
foreach flavor {LVT RVT SLVT} {
  foreach {group release} $groups {
    set name asap7sc7p5t_${group}_${flavor}_${corner}_nldm_$release.lib
    set found [glob -nocomplain -directory $platform/lib/NLDM $name $name.gz]
    if {[llength $found] != 1} {
      fail "no single Liberty file $name in $platform/lib/NLDM"
    }
    read_liberty [lindex $found 0]
  }
}

# The SRAMs have a typical view only, which the constraints derate.
foreach macro {fakeram_256x64 fakeram_256x128} {
  read_liberty [input $platform/lib/NLDM/$macro.lib]
}

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

read_verilog $tile_netlist
read_verilog $propagation_netlist
read_verilog $top_netlist

# Taps, fill and decap have no Liberty view and link as black boxes, so the
# link's own warning is held back and every other cell is checked here.
suppress_msg 198
if {![link_design dbc_top]} {
  fail "dbc_top does not link"
}
unsuppress_msg 198
set missing_views {}
set iterator [sta::leaf_instance_iterator]
while {[$iterator has_next]} {
  set cell [[$iterator next] cell]
  if {[$cell liberty_cell] eq "NULL" && ![regexp {^(TAPCELL|FILLER|DECAP)} [get_name $cell]]} {
    dict incr missing_views [get_name $cell]
  }
}
$iterator finish
if {[dict size $missing_views]} {
  fail "cells without a Liberty view: $missing_views"
}

foreach {instance master} $partitions {
  set cell [get_cells -quiet $instance]
  if {[llength $cell] != 1} {
    fail "no partition instance $instance"
  }
  if {[get_property $cell ref_name] ne $master || ![get_property $cell is_hierarchical]} {
    fail "$instance is not a netlist of $master"
  }
}

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------

# The top's SPEF goes first. Each partition's SPEF then joins its port nets
# to the top's nets, and a top SPEF read after it would replace the joined
# networks by the top's part alone.
proc read_parasitics {} {
  global partitions spefs top_spef
  read_spef $top_spef
  foreach {instance master} $partitions {
    read_spef -path $instance [dict get $spefs $master]
  }
}

set spefs [dict create dbc_tile $tile_spef dbc_propagation $propagation_spef]

# A standalone SDC asks nothing of the timer, so it goes before the
# parasitics, which are then read once. Read twice with no timing update
# in between, the partitions' wire capacitance counts twice.
if {[setting DBC_FLAT_STANDALONE]} {
  read_sdc $sdc
  read_parasitics
} else {
  read_parasitics

  # The clocks are propagated through the built trees of every level, and
  # the port budgets refer to the registers' mean arrival with parasitics.
  set ::clock_tree_built 1
  read_sdc $sdc

  # OpenSTA times a port load set after the parasitics only once they are
  # read again.
  read_parasitics
}

# ----------------------------------------------------------------------------
# Annotation by instance
# ----------------------------------------------------------------------------

# Only drivers whose net reaches another pin or an output must be annotated.
proc loaded {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[llength [get_ports -quiet $name]]} {
    set net [get_nets -quiet $name]
  } else {
    fail "unannotated driver $name is neither a pin nor a port"
  }
  if {[llength $net] == 0 || [lindex $net 0] eq "NULL"} {
    return 0
  }
  set pins [get_pins -quiet -of_objects $net]
  set ports [get_ports -quiet -of_objects $net -filter "direction == output"]
  return [expr {[llength $pins] > 1 || [llength $ports] > 0}]
}

# A partly annotated driver is followed by its unannotated loads, indented
# one step further.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]

set levels [list top {*}[dict keys $partitions]]
foreach level $levels {
  dict set missing $level 0
  dict set partial $level 0
}
set section ""
set unloaded 0
foreach line [split $annotation "\n"] {
  if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
    set section missing
    set seen(missing) $count
    continue
  }
  if {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
    set section partial
    set seen(partial) $count
    continue
  }
  if {[string trim $line] eq "" || [regexp {^  +\S} $line]} {
    continue
  }
  if {$section eq "" || ![regexp {^ (\S+)$} $line -> name]} {
    fail "unparsed annotation line: $line"
  }
  if {$section eq "missing" && ![loaded $name]} {
    incr unloaded
    continue
  }
  set level top
  foreach instance [dict keys $partitions] {
    if {[string match $instance/* $name]} {
      set level $instance
    }
  }
  dict incr $section $level
  if {[dict get [set $section] $level] <= 3} {
    puts "FLAT unannotated $section $level $name"
  }
}
if {![info exists seen(missing)] || ![info exists seen(partial)]} {
  fail "annotation report not understood"
}
puts "FLAT unloaded $mode $corner $unloaded"
foreach level $levels {
  puts "FLAT annotation $mode $corner $level missing [dict get $missing $level] partial [dict get $partial $level]"
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

# The SS session gives setup and hold, the FF session hold.
set checks {hold min}
if {$corner eq "SS"} {
  set checks {setup max hold min}
}

proc figure {value what} {
  if {![string is double -strict $value] || abs($value) >= 1e20} {
    fail "no constrained path for $what ($value)"
  }
  return [format %.1f $value]
}

set prefix $reports/${mode}_$corner
foreach {check delay} $checks {
  set wns [figure [sta::worst_slack -$delay] "$check WNS"]
  set tns [figure [sta::total_negative_slack -$delay] "$check TNS"]
  puts "FLAT slack $mode $corner $check wns $wns tns $tns"
  report_checks -path_delay $delay -group_path_count 10 -fields {slew cap fanout} -digits 1 \
    > ${prefix}_$check.rpt
}

# ----------------------------------------------------------------------------
# Paths across partition boundaries
# ----------------------------------------------------------------------------

# The worst path through each partition's pins is read back from its report,
# so that one search gives both the figure and the path.
set boundary_report [open ${prefix}_boundary.rpt w]
foreach {instance master} $partitions {
  set pins [get_pins $instance/*]
  foreach {check delay} $checks {
    sta::redirect_string_begin
    report_checks -through $pins -path_delay $delay -group_path_count 2 -sort_by_slack \
      -fields {slew cap fanout} -digits 1
    set text [sta::redirect_string_end]
    puts $boundary_report $text
    if {![regexp {Startpoint: (\S+)} $text -> from]
        || ![regexp {Endpoint: (\S+)} $text -> to]
        || ![regexp -line {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
      fail "no $check path read through the pins of $instance"
    }
    puts "FLAT boundary $mode $corner $check $instance [figure $slack "$check through $instance"] $from $to"
  }
}
close $boundary_report

puts "FLAT done $mode $corner"
