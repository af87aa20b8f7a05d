# ============================================================================
# macros.tcl : propagation partition macro placement
# ============================================================================

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]

# Label memory
# It stands on the south edge in the middle, below the vector columns and
# beside the label output pins.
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
set x [expr {round(($core_left + $core_right - $width) / 2 / 0.432) * 0.432}]
place_macro -macro_name [$label getName] -location [list $x $core_bottom] -orientation R0
$label setPlacementStatus FIRM
