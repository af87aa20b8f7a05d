# ============================================================================
# post_cts.tcl : the top's clock leaves split, long wires bounded, then the
#                shared steps
# ============================================================================

# Long wires
# Clock: the trunk reached the far tiles' clock pins over single wires of
# about 170 um (31.6 fF behind a BUFx16f), whose delay scales little
# between corners, while the top registers' branch is a chain of buffers
# with short wires. In sign-off S25 (run T9) a port register was clocked at
# 757.5 ps at SS and 406.8 ps at FF; the west far tile's pin at 369.6 ps at
# SS, the east far tile's at 287.0 ps at FF, so that with the views'
# insertion (407.7 and 249.6 ps) the tiles' registers came about 20 ps after
# the port registers at SS and 130 ps after them at FF, where the scan
# inputs into the far tiles missed hold (-30.5 ps). The west far tile's pin
# also saw 130.6 ps of clock slew at SS, and the views' check arcs are
# scalars written at ideal slews. Clock wires are bounded to
# DBC_CLOCK_MAX_WIRE before the trunk is balanced, so that the trunk's delay
# is mostly that of buffers.
# Signal: two-pin nets of about 210 um from the strips into the channels
# were routed on M2 and M3 and read up to 0.493 ns of slew at SS (45 pins in
# S25); the placement estimates, at the mean signal layer, had passed them.
# Signal wires are bounded to DBC_MAX_WIRE.
estimate_parasitics -placement
repair_clock_nets -max_wire_length $::env(DBC_CLOCK_MAX_WIRE)
source $::env(DBC_FLOW)/dbc_top/leaf_split.tcl
repair_design -max_wire_length $::env(DBC_MAX_WIRE) \
  -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)

source $::env(DBC_FLOW)/common/post_cts.tcl
