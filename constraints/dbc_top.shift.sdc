# ============================================================================
# dbc_top.shift.sdc : top level, scan shift at 100 MHz
# ============================================================================

set constraint_mode shift
set core_period     10000
set fabric_period   10000

# Test controls
set_case_analysis 1 [get_ports test_mode]   ;# synchronizer clears held inactive
set_case_analysis 1 [get_ports scan_en]     ;# scan muxes on the chain path

source [file join [file dirname [info script]] dbc_top.common.tcl]
