# ============================================================================
# flow.sdc : the top's flow constraints: the shared ones, with the scan
#            ports timed at the shift period
# ============================================================================

source [file join $::env(DBC_FLOW) common flow.sdc]

# The shared flow constraints leave scan_en and test_mode free, so that
# repair also sees the shift paths. At the top these paths cross the whole
# row at the functional periods: in run T7 the repair on global routes read
# setup -1,708.8 ps from scan_en to scan_out[43] (a core-clock input into a
# fabric-clock output under the 1 ns bound between the clocks) and -481.3 ps
# from scan_en into the far west tile, and the hold repair on the scan
# inputs into the propagation partition stopped at -31.4 ps with setup on
# the same ports missed at the functional period.
#
# Why the exceptions below hide nothing from sign-off: every sign-off mode
# holds scan_en and test_mode by case analysis (func and bist at 0, shift at
# 1), so no sign-off mode times a path from them; the scan data ports reach
# registers only through the scan path that scan_en selects, and sign-off's
# shift mode times every such path at its own 10 ns period and budgets,
# without any exception. These constraints only steer the flow's repair.

# Shift period in cycles of each clock
set shift_period 10000
set shift_cycles [dict create core_clk [expr {$shift_period / $core_period}] \
                             fabric_clk [expr {$shift_period / $fabric_period}]]

# Scan data ports by shift clock, as in the sign-off constraints: the last
# chain shifts on fabric_clk.
set last_chain [expr {[llength [get_ports scan_in[*]]] - 1}]
set scan_ports [dict create core_clk {in {} out {}} fabric_clk {in {} out {}}]
for {set chain 0} {$chain <= $last_chain} {incr chain} {
  set clock [expr {$chain == $last_chain ? "fabric_clk" : "core_clk"}]
  dict with scan_ports $clock {
    lappend in  "scan_in\[$chain\]"
    lappend out "scan_out\[$chain\]"
  }
}

dict for {clock ports} $scan_ports {
  set cycles [dict get $shift_cycles $clock]
  set outside [at_mean_arrival $clock]
  set inputs  [get_ports [dict get $ports in]]
  set outputs [get_ports [dict get $ports out]]
  # The shift mode's budget: 40% of the shift period outside the ports
  set_input_delay  {*}$outside -max [expr {0.4 * $shift_period}] $inputs
  set_output_delay {*}$outside -max [expr {0.4 * $shift_period}] $outputs
  # Setup at the shift period, hold at the same edge as without it
  set_multicycle_path -setup $cycles       -from $inputs
  set_multicycle_path -hold  [expr {$cycles - 1}] -from $inputs
  set_multicycle_path -setup $cycles       -to   $outputs
  set_multicycle_path -hold  [expr {$cycles - 1}] -to   $outputs
}

# scan_en and test_mode change only in test, with both clocks at the shift
# period. Each carries a delay from both clocks (the shared flow
# constraints), and the bound between the asynchronous clocks would time
# the core-clock copy into fabric-clock registers and ports in 1 ns less
# the output budget: only each clock's own copy is timed.
set test_ports [get_ports {scan_en test_mode}]
set_false_path -from [get_clocks core_clk]   -through $test_ports -to [get_clocks fabric_clk]
set_false_path -from [get_clocks fabric_clk] -through $test_ports -to [get_clocks core_clk]
dict for {clock cycles} $shift_cycles {
  set_multicycle_path -setup $cycles -from [get_clocks $clock] -through $test_ports -to [get_clocks $clock]
  set_multicycle_path -hold [expr {$cycles - 1}] -from [get_clocks $clock] -through $test_ports -to [get_clocks $clock]
}
