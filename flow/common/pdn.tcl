# ============================================================================
# pdn.tcl : partition power grid, M1 rails to M6 supply pins
# ============================================================================

# Supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Cell grid
# The M6 straps are the partition's supply pins, where the top's M7 straps
# land. They keep their pitch through the reserved band.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# One more M6 pair along the core's north edge where the pitch leaves the
# top rows more than half a pitch from the last pair: the tile's top row
# stood 3.1 um from it and read 1.16% of static drop at a clock buffer there
# (sign-off S12, against at most 0.6% in the rows below).
set core_box [[ord::get_db_block] getCoreArea]
set unit [[ord::get_db_block] getDbUnitsPerMicron]
set core_height [expr {([$core_box yMax] - [$core_box yMin]) / double($unit)}]
# A VDD and VSS pair spans 0.672 um from its offset
set last_pair [expr {0.513 + 5.4 * floor(($core_height - 0.672 - 0.513) / 5.4)}]
set north_gap [expr {$core_height - $last_pair - 0.672}]
if {$north_gap > 2.7} {
  set north_pair [expr {$core_height - 0.672 - 0.5}]
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 \
    -offset $north_pair -number_of_straps 1
  utl::info FLW 971 [format "North M6 pair at %.3f um in the core (last pair of the pitch at %.3f um, %.3f um below the core's north edge)." \
    $north_pair $last_pair $north_gap]
}

# Macro grid
# M5 straps cross the macros' M4 supply pins. The halo (left, bottom, right,
# top) also cuts the cell grid's M5 straps short of the macros: with 1 um
# below the tile's slice row, the last rail under each macro pair had no via
# to M5 over 33 um and read 2.33% of static drop (sign-off S9, run P11), so
# a level can set its own.
if {[info exists ::env(DBC_MACRO_GRID_HALO)]} {
  set macro_halo $::env(DBC_MACRO_GRID_HALO)
} else {
  set macro_halo {1.0 1.0 1.0 1.0}
}
define_pdn_grid -name macros -voltage_domains CORE -macro \
  -cells {fakeram_256x128 fakeram_256x64} -halo $macro_halo
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
