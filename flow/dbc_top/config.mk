# ============================================================================
# config.mk : top level settings
# ============================================================================

export DESIGN_NAME            = dbc_top
export DESIGN_NICKNAME        = dbc_top

include $(DBC_ROOT)/flow/common/platform.mk

# The shared flow constraints, with the scan ports timed at the shift period
export DBC_FLOW_SDC           = $(DBC_FLOW)/dbc_top/flow.sdc

# The partitions enter as their routed abstracts, so only the top's own
# RTL is read.
export VERILOG_FILES         ?= $(sort $(wildcard $(DBC_ROOT)/rtl/common/*.sv)) \
                                $(sort $(wildcard $(DBC_ROOT)/rtl/top/*.sv))

# ============================================================================
# Partition views and macros
# ============================================================================

DBC_PARTITIONS                = dbc_tile dbc_propagation
DBC_VIEWS                     = $(foreach level,$(DBC_PARTITIONS),$(DBC_BUILD)/$(level)/results/$(level))
export DBC_MACRO_LIBS         = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export DBC_SLOW_VIEWS         = $(addsuffix _slow.lib,$(DBC_VIEWS))
export DBC_FAST_VIEWS         = $(addsuffix _fast.lib,$(DBC_VIEWS))
export DBC_TYPICAL_VIEWS      = $(addsuffix _typical.lib,$(DBC_VIEWS))
export ADDITIONAL_GDS         = $(foreach level,$(DBC_PARTITIONS),$(DBC_BUILD)/$(level)/results/6_final.gds)
export ADDITIONAL_LEFS        = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(addsuffix .lef,$(DBC_VIEWS))
export ADDITIONAL_LIBS        = $(DBC_MACRO_LIBS) $(DBC_SLOW_VIEWS)

# ============================================================================
# Floorplan
# ============================================================================

# Channels between partitions stay within the specification's 12 um. The
# south strip holds the top's logic and the detection list.
export DBC_CHANNEL            = 10.368
export DBC_STRIP_HEIGHT       = 49.68
export DBC_CORE_MARGIN        = 2.16
export PRE_FLOORPLAN_TCL      = $(DBC_FLOW)/dbc_top/outline.tcl
export FOOTPRINT_TCL          = $(DBC_FLOW)/dbc_top/pins.tcl
export MACRO_PLACEMENT_TCL    = $(DBC_FLOW)/dbc_top/macros.tcl
export PDN_TCL                = $(DBC_FLOW)/dbc_top/pdn.tcl

# ============================================================================
# Routing and placement
# ============================================================================

export MIN_ROUTING_LAYER      = M2
export MAX_ROUTING_LAYER      = M7
export PLACE_DENSITY          = 0.50

# Slew is repaired to 30% below the limit. Long top nets on M3 and M4 (one of
# 260 um, 8.0 kohm and 69 fF in run T5) read up to 0.96 ns at sign-off S11
# after the flow's repair had left them.
export SLEW_MARGIN            = 30
export CAP_MARGIN             = 20

# ============================================================================
# Clock tree
# ============================================================================

# The top's registers line the south strip across the whole row. With the
# tree builder's default clusters, ten broadcast registers saw 76 ps of clock
# slew at TT against 60 ps, so leaf clusters are kept small. At a diameter
# of 25 um (S7) two broadcast registers still saw 79.7 ps, and a port
# register's 27 um leaf (u_frame_control.matrix_go) arrived 52.6 ps after
# the port registers' mean, against 50 ps.
export CTS_CLUSTER_SIZE       = 10
export CTS_CLUSTER_DIAMETER   = 15

# The tree builder's clusters still sprawled: 24 of 282 leaf nets spanned
# more than 40 um (run T6, up to 153 um, clock slew 84.2 ps at TT in S14).
# Leaves are split after the tree, before the shared post-tree steps.
# At 40 um, a leaf of 33 um with its BUFx8 at one end gave 63.0 ps of clock
# slew at TT on u_detection_list/g_list[0].u_collar/func_read_data[53]
# (clknet_leaf_117_core_clk_regs, run T9, sign-off S25).
export DBC_LEAF_SPAN          = 25
export POST_CTS_TCL           = $(DBC_FLOW)/dbc_top/post_cts.tcl

# Longest clock and signal wires between buffers (um) after the tree
# (post_cts.tcl: the trunk's single wires to the far tiles, the strips' long
# two-pin nets)
export DBC_CLOCK_MAX_WIRE     = 80
export DBC_MAX_WIRE           = 120

# ============================================================================
# Scan
# ============================================================================

# The partitions' chains pass through the top on scan bits 0 to 39.
export DBC_SCAN_CHAINS        = core_clk {40 41 42} fabric_clk {43}

# ============================================================================
# ECO
# ============================================================================

# Only the nets that the ECO changes are routed again. With the neighbouring
# cells' nets as well (1,282 more in run T5), the router's first pass stood
# at 12,315 violations and the run did not end in time.
export DBC_ECO_NEIGHBOURS     = 0

# Only the nets that the ECO changed were routed again in run T8E, and the
# router stood at 198 markers from its sixth pass to its last, between the
# new hold buffers' nets and nets that kept their wires. The ECO now drops
# every wire after its edits and routes the top afresh, as the flow's own
# routing stage did (23 minutes on T8, no marker left). The new clock wires
# move the insertion delays, so hold is repaired to a wider margin.
export DBC_ECO_REROUTE        = all
# The sign-off slew limit (ps), as the partitions give it to their views;
# the ECO buffers a far port that is at or near it.
export DBC_VIEW_MAX_TRANSITION = 320
# With 12 ps, the whole reroute left -1.4 ps (run T9E).
export DBC_ECO_HOLD_MARGIN    = 25
export DBC_ECO_MAX_WIRE       = $(DBC_MAX_WIRE)
