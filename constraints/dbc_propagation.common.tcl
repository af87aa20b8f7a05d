# ============================================================================
# dbc_propagation.common.tcl : propagation constraints common to every mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

create_clock -name core_clk -period $core_period [get_ports core_clk]

set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# ----------------------------------------------------------------------------
# Drivers, loads and derates
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# The far tiles' frontier nets run about 215 um over the near tiles on M6.
set far_frontier {}
foreach tile {0 3} {
  for {set bit 0} {$bit < 256} {incr bit} {
    lappend far_frontier "frontier_bits\[[expr {256 * $tile + $bit}]\]"
  }
  lappend far_frontier "frontier_valid\[$tile\]"
}
set_load 50 [get_ports $far_frontier]

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The label SRAM has a typical view only, so it carries 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Delays count from the mean clock arrival at the port registers. Outputs
# hold 20 ps past that edge, so that the top can balance the partitions'
# clock pins within 20 ps at the fast corner.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

proc budget {outside share inputs outputs} {
  set delay [expr {$share * $::core_period}]
  if {[llength $inputs]} {
    set_input_delay  {*}$outside -max $delay $inputs
    set_input_delay  {*}$outside -min 0      $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside -max $delay $outputs
    set_output_delay {*}$outside -min -20    $outputs
  }
}

# Frame control, labels and BIST to and from the top strip
budget $core_outside 0.6 \
  [get_ports {core_rst_n frame_start cfg_count[*] label_credit bist_start}] \
  [get_ports {label_valid label_value[*] label_index[*] label_last bist_done bist_fail}]

# Row chains from the near tiles
budget $core_outside 0.6 \
  [get_ports {chain0_* chain1_*}] \
  {}

# Frontier and tile status
# The far tiles' nets cross the near tiles. Measured in flat timing, the
# partition needs about 145 ps to the pin and the top half the period, so
# the partition keeps 25%.
budget $core_outside 0.75 \
  [get_ports {tile_idle[*] tile_matrix_done[*]}] \
  [get_ports {frontier_bits[*] frontier_valid[*]}]

# Scan
budget $core_outside 0.6 \
  [get_ports {test_mode scan_en scan_in[*]}] \
  [get_ports scan_out[*]]
