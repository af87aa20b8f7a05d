# ============================================================================
# macros.tcl : propagation partition macro placement
# ============================================================================

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# Label memory
# It stands on the north edge in the middle, above the vector columns. On
# the south edge it blocked M1 to M4 in the chain corridor between the west
# and east chain pins, where global routing overflowed.
set labels {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    lappend labels $inst
  }
}
if {[llength $labels] != 1} {
  utl::error FLW 935 "Expected one label macro, found [llength $labels]."
}
set label [lindex $labels 0]
set width [expr {double([[$label getMaster] getWidth]) / $dbu}]
set height [expr {double([[$label getMaster] getHeight]) / $dbu}]
set x [expr {round(($core_left + $core_right - $width) / 2 / 0.432) * 0.432}]
set y [expr {floor(($core_top - $height) / 0.048 + 1e-6) * 0.048}]
place_macro -macro_name [$label getName] -location [list $x $y] -orientation R0
$label setPlacementStatus FIRM
