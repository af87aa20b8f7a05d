# ============================================================================
# dbc_propagation.func.sdc : propagation partition, functional mode
# ============================================================================

set core_period 1000

# Test controls
set_case_analysis 0 [get_ports test_mode]   ;# test logic held inactive
set_case_analysis 0 [get_ports scan_en]     ;# scan muxes on the functional path

source [file join [file dirname [info script]] dbc_propagation.common.tcl]
