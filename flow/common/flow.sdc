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

# Both ports change only in shift, where the clock period is 10 ns. Their
# setup is given ten core periods here, so that repair does not size the
# scan enable tree for 1 GHz, while hold stays checked on every path.
if {[llength $test_ports] > 0} {
  set_multicycle_path 10 -setup -from $test_ports
  set_multicycle_path 9 -hold -from $test_ports
}
