# ============================================================================
# pdn.tcl : top power grid, M7 straps over the partitions' M6 pins
# ============================================================================

# Supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Cell grid
# The M7 straps are the top's supply pins and cross every partition. Each
# net's straps stand 5.4 um apart, one over every pair of the partitions'
# M6 straps: at 10.8 um the drop at the top reached 2.30% against 2%, worst
# inside the west far tile (sign-off run S6).
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48  -pitch 5.4  -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}

# Partitions
# The M7 straps land on each partition's M6 supply pins. The cut pitch keeps
# the V6 cuts at the deck's spacing.
define_pdn_grid -name partitions -voltage_domains CORE -macro \
  -cells {dbc_tile dbc_propagation} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.08 0.08}

# Detection list macros
define_pdn_grid -name macros -voltage_domains CORE -macro \
  -cells {fakeram_256x64} -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
