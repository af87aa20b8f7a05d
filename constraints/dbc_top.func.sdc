# ============================================================================
# dbc_top.func.sdc : top level, functional mode
# ============================================================================

set constraint_mode func
set core_period     1000
set fabric_period   2500

# Test controls
set_case_analysis 0 [get_ports test_mode]   ;# reset synchronizers in use
set_case_analysis 0 [get_ports scan_en]     ;# scan muxes on the functional path

source [file join [file dirname [info script]] dbc_top.common.tcl]
