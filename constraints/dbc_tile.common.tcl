# ============================================================================
# dbc_tile.common.tcl : distance tile constraints common to every mode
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

# A far tile's status nets run about 215 um over the near tile on M6.
set_load 50 [get_ports status_*]

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The slice and row SRAMs have a typical view only, so they carry 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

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

# Broadcast, configuration and BIST from the top strip
budget $core_outside 0.6 \
  [get_ports {core_rst_n tile_index[*] bcast_* cfg_* bist_start}] \
  [get_ports {bist_done bist_fail[*]}]

# Row chain, across the channel to the neighbour
budget $core_outside 0.6 \
  [get_ports chain_in_*] \
  [get_ports row_out_*]

# Frontier and status
# A far tile reaches the propagation partition over the near tile. Measured
# in flat timing, the tile needs about 190 ps from the pin and the top half
# the period, so the tile keeps 25%.
budget $core_outside 0.75 \
  [get_ports frontier_*] \
  [get_ports status_*]

# Scan
budget $core_outside 0.6 \
  [get_ports {test_mode scan_en scan_in[*]}] \
  [get_ports scan_out[*]]
