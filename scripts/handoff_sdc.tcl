# ============================================================================
# handoff_sdc.tcl : standalone SDC of one level and mode
# ============================================================================

proc fail {message} {
  puts "HANDOFF SDC ERROR: $message"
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

set level     [setting DBC_SDC_LEVEL]
set mode      [setting DBC_SDC_MODE]
set platform  [setting DBC_SDC_PLATFORM]
set netlist   [input [setting DBC_SDC_NETLIST]]
set sdc       [input [setting DBC_SDC_CONSTRAINTS]/$level.$mode.sdc]
set output    [setting DBC_SDC_OUTPUT]

# ----------------------------------------------------------------------------
# Liberty of both corners
# ----------------------------------------------------------------------------

# Both corners are loaded, so that each port budget refers to the register
# nearest the mean clock arrival at SS and at FF alike. One SDC then serves
# both corners.
set corners {SS FF}
define_corners {*}$corners

set groups {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
foreach corner $corners {
  foreach flavor {LVT RVT SLVT} {
    foreach {group release} $groups {
      set name asap7sc7p5t_${group}_${flavor}_${corner}_nldm_$release.lib
      set found [glob -nocomplain -directory $platform/lib/NLDM $name $name.gz]
      if {[llength $found] != 1} {
        fail "no single Liberty file $name in $platform/lib/NLDM"
      }
      read_liberty -corner $corner [lindex $found 0]
    }
  }

  # The SRAMs have a typical view only, read again for each corner. The
  # second reading draws a warning that the library exists, and write_sdc
  # then repeats the SRAM derates.
  foreach macro {fakeram_256x64 fakeram_256x128} {
    read_liberty -corner $corner [input $platform/lib/NLDM/$macro.lib]
  }
}

# The partitions are hardened macros of the top, timed by their own views.
set views [expr {[info exists ::env(DBC_SDC_VIEWS)] ? $::env(DBC_SDC_VIEWS) : ""}]
foreach {corner view} $views {
  read_liberty -corner $corner [input $view]
}

# ----------------------------------------------------------------------------
# Netlist and parasitics
# ----------------------------------------------------------------------------

read_verilog $netlist

# Taps, fill and decap have no Liberty view and link as black boxes.
suppress_msg 198
if {![link_design $level]} {
  fail "$level does not link"
}
unsuppress_msg 198

foreach {corner spef} [setting DBC_SDC_SPEF] {
  read_spef -corner $corner [input $spef]
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The clock trees are built, so the port budgets take the registers' mean
# arrival with parasitics and the clocks are written as propagated.
set ::clock_tree_built 1
read_sdc $sdc

foreach clock [all_clocks] {
  puts "HANDOFF SDC clock $level $mode [get_name $clock] [get_property $clock period]"
}

write_sdc -no_timestamp $output
puts "HANDOFF SDC written $level $mode $output"
