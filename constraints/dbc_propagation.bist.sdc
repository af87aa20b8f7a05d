# ============================================================================
# dbc_propagation.bist.sdc : propagation partition, memory BIST at speed
# ============================================================================

set core_period 1000

# Test controls
# The partition has no bist_mode port. Its sequencer runs from bist_start,
# so this mode times the same paths as the functional one at speed.
set_case_analysis 0 [get_ports test_mode]   ;# test logic held inactive
set_case_analysis 0 [get_ports scan_en]     ;# scan muxes on the functional path

source [file join [file dirname [info script]] dbc_propagation.common.tcl]
