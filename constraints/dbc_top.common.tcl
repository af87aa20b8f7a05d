# ============================================================================
# dbc_top.common.tcl : top-level constraints common to every mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk   -period $core_period   [get_ports core_clk]
create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]

set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 75 [get_clocks fabric_clk]
set_clock_uncertainty -hold  8  [get_clocks {core_clk fabric_clk}]

# ----------------------------------------------------------------------------
# Drivers, loads and derates
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The SRAMs have a typical view only, so they carry 10%. The 256x128 slices
# are timed here when the partitions are read flat.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Delays count from the mean clock arrival at the port registers.
source /opt/signoff/sdc.tcl
set core_outside   [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fabric_clk]

proc budget {outside delay inputs outputs} {
  if {[llength $inputs]} {
    set_input_delay  {*}$outside -max $delay $inputs
    set_input_delay  {*}$outside -min 0      $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside -max $delay $outputs
    set_output_delay {*}$outside -min 0      $outputs
  }
}

# Functional budgets (ps)
set detection_budget 400
set label_budget     500
set bist_budget      500
set core_budget      [expr {0.5 * $core_period}]
set ahb_budget       1375
set irq_budget       500
set fabric_budget    [expr {0.5 * $fabric_period}]

# Scan shift runs both clocks at 10 ns, and every port then gets 40% of its
# clock in place of its functional budget.
if {$constraint_mode eq "shift"} {
  foreach name {detection label bist core} {
    set ${name}_budget [expr {0.4 * $core_period}]
  }
  foreach name {ahb irq fabric} {
    set ${name}_budget [expr {0.4 * $fabric_period}]
  }
}

# Detection stream
budget $core_outside $detection_budget \
  [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}] \
  [get_ports s_axis_tready]

# Label stream
budget $core_outside $label_budget \
  [get_ports m_axis_tready] \
  [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]

# AHB-Lite slave
budget $fabric_outside $ahb_budget \
  [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}] \
  [get_ports {hreadyout hrdata[*] hresp}]

# Interrupt
budget $fabric_outside $irq_budget {} [get_ports irq]

# BIST
budget $core_outside $bist_budget \
  [get_ports {bist_mode bist_start}] \
  [get_ports {bist_done bist_fail}]

# Scan
# The last chain holds the fabric-domain flops and shifts on fabric_clk.
set fabric_chain [expr {[llength [get_ports scan_in[*]]] - 1}]
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < $fabric_chain} {incr chain} {
  lappend core_scan_in  "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}

budget $core_outside $core_budget \
  [get_ports [concat test_mode scan_en $core_scan_in]] \
  [get_ports $core_scan_out]
budget $fabric_outside $fabric_budget \
  [get_ports "scan_in\[$fabric_chain\]"] \
  [get_ports "scan_out\[$fabric_chain\]"]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# Both resets are asserted with no clock and clear the synchronizers at once.
# The bound keeps each reset, and the handshake outputs that it gates, within
# one core period of the pin, and a hold check has no meaning for such an
# assertion.
set_input_delay 0 {*}$core_outside   [get_ports core_rst_n]
set_input_delay 0 {*}$fabric_outside [get_ports fabric_rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n fabric_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n fabric_rst_n}]

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------

# The clocks are asynchronous. Every path between them ends in a synchronizer
# or carries handshake data that is held until the other side has sampled it,
# so setup is bounded to one core period and hold is not checked.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk]   -to [get_clocks fabric_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk]   -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
