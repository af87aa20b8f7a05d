# ============================================================================
# set_rc.tcl : platform wire parasitics with clock nets on M5
# ============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform's clock estimate is 51 ohm/um. The tree is routed on M5 and
# above, where the resistance is 19 ohm/um.
set_wire_rc -clock -layer M5
