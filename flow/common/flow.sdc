# ============================================================================
# flow.sdc : functional constraints with the test ports left free
# ============================================================================

source $::env(DBC_FUNC_SDC)

# Test ports
# The functional mode holds scan_en and test_mode by case analysis. The flow
# releases them, so that repair also sees the shift paths and the clock
# gates' test enables.
set test_ports [get_ports -quiet {scan_en test_mode}]
foreach port $test_ports {
  unset_case_analysis $port
}

# Both ports change only in shift, where the clock period is 10 ns. The flow
# gives them the whole core period from the port, in place of the scan
# budget, so that repair sizes the scan enable tree without an exception.
# The delay counts from the mean clock arrival at the port registers, as
# every port budget does: counted from the clock's source, it left the
# top's scan-enable pins 710 ps short of hold behind its clock tree (run
# T6), and the flow's hold repair spent itself there.
set add {}
foreach clock {core_clk fabric_clk} {
  if {[llength [get_clocks -quiet $clock]] && [llength $test_ports]} {
    set_input_delay 0 {*}[at_mean_arrival $clock] {*}$add $test_ports
    set add -add_delay
  }
}
