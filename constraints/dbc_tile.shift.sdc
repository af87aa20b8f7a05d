# ============================================================================
# dbc_tile.shift.sdc : distance tile, scan shift at 100 MHz
# ============================================================================

set core_period 10000

# Test controls
set_case_analysis 1 [get_ports test_mode]   ;# test mode for the whole pattern
set_case_analysis 1 [get_ports scan_en]     ;# scan muxes on the chain path

source [file join [file dirname [info script]] dbc_tile.common.tcl]
