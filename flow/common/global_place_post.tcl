# ============================================================================
# global_place_post.tcl : scan stitching and checks after global placement
# ============================================================================

source $::env(DBC_FLOW)/common/scan_stitch.tcl
source $::env(DBC_FLOW)/common/port_buffers.tcl
source $::env(DBC_FLOW)/common/gate.tcl

if {[info exists ::env(DBC_SCAN_ENABLE_FANOUT)]} {
  source $::env(DBC_FLOW)/common/scan_enable_tree.tcl
}
