# ============================================================================
# partition.mk : settings shared by the tile and propagation partitions
# ============================================================================

export DBC_MACRO_LIBS         = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                                $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export ADDITIONAL_LEFS        = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                                $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS        = $(DBC_MACRO_LIBS)

# ============================================================================
# Row geometry
# ============================================================================

# Partitions stand bottom-aligned in one row, so these spans are measured
# from the partition's south edge and line up across the row. The chain pins
# lie below the tile's slice macros. The band spans at least a third of the
# height of every partition and ends below the shortest of them. It stands
# directly above the chain pins, so that it covers only the lower third of
# the slice row, where the read-data pins are, and leaves M6 over the
# write-data and address pins to the tile (runs A to F).
export DBC_CHAIN_SPAN         = 2.16 40.32
export DBC_BAND_SPAN          = 40.32 101.88
export DBC_CORE_MARGIN        = 2.16

# The band stops this far short of the side edges, so that the partition
# reaches its own M6 pins in it
export DBC_BAND_EDGE          = 1.0

# Slew limit given to every data input of the partitions' timing views (ps)
export DBC_VIEW_MAX_TRANSITION = 320

# ============================================================================
# Routing and power
# ============================================================================

export MIN_ROUTING_LAYER      = M2
export MAX_ROUTING_LAYER      = M6
export PDN_TCL                = $(DBC_FLOW)/common/pdn.tcl
export POST_PDN_TCL           = $(DBC_FLOW)/common/route_band.tcl

# ============================================================================
# Scan
# ============================================================================

export DBC_SCAN_CHAINS        = core_clk {0 1 2 3 4 5 6 7}

# Scan-enable tree after stitching: loads per leaf and per branch buffer
export DBC_SCAN_ENABLE_FANOUT = 32 8
export DBC_SCAN_ENABLE_LEAF   = BUFx4_ASAP7_75t_L
export DBC_SCAN_ENABLE_BRANCH = BUFx12_ASAP7_75t_L
