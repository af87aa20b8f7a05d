# ============================================================================
# flow.mk : implementation targets for every level
# ============================================================================

DBC_ROOT      := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
DBC_BUILD     ?= $(DBC_ROOT)/build
FLOW_HOME     ?= /opt/orfs/flow
OPENROAD_EXE  ?= openroad
PYTHON_EXE    ?= python3
NUM_CORES     ?= 4
# A level's own thread count, so that the partitions, built side by side,
# share the machine's 15 cores in a fixed way (the tile's detailed route
# took about 35 minutes on eight threads, the propagation partition's 97
# on three)
NUM_CORES_dbc_tile          ?= 7
NUM_CORES_dbc_propagation   ?= 8
NUM_CORES_dbc_top           ?= 8
export QT_QPA_PLATFORM = offscreen
DBC_LEVELS    := dbc_tile dbc_propagation dbc_top

# Partition views come from the routed database. The top can start from
# views of the built tree (4_cts), whose latency differs by some tens of ps.
DBC_ABSTRACT_STAGE ?= 6_final

# The platform sets its own list, so this one must come from the command
# line. DFFHQx4 has no scan twin.
DBC_DONT_USE  := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# ORFS on one level, one stage at a time even under make -j, with every
# output under build/LEVEL
dbc_orfs = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  FLOW_HOME=$(FLOW_HOME) DBC_ROOT=$(DBC_ROOT) DBC_BUILD=$(DBC_BUILD) \
  DESIGN_CONFIG=$(DBC_ROOT)/flow/$(1)/config.mk \
  WORK_HOME=$(DBC_BUILD)/$(1) \
  RESULTS_DIR=$(DBC_BUILD)/$(1)/results \
  LOG_DIR=$(DBC_BUILD)/$(1)/logs \
  REPORTS_DIR=$(DBC_BUILD)/$(1)/reports \
  OBJECTS_DIR=$(DBC_BUILD)/$(1)/objects \
  NUM_CORES=$(or $(NUM_CORES_$(1)),$(NUM_CORES)) \
  SET_RC_TCL=$(DBC_ROOT)/flow/common/set_rc.tcl \
  DONT_USE_CELLS='$(DBC_DONT_USE)'

# Results whose inputs kept their content are kept, whatever their dates
dbc_stamp = python3 $(DBC_ROOT)/scripts/stage_stamp.py $(1) --build $(DBC_BUILD) \
  $(if $(filter dbc_top,$(1)),--views $(DBC_TOP_VIEWS))
DBC_TOP_VIEWS = $(foreach level,dbc_tile dbc_propagation,$(addprefix $(DBC_BUILD)/$(level)/results/, \
  $(level).lef $(level)_slow.lib $(level)_fast.lib $(level)_typical.lib 6_final.gds))

# Levels whose global route is the project's own step, run ahead of the
# flow's detailed routing
DBC_OWN_GRT :=
dbc_grt = $(if $(filter $(1),$(DBC_OWN_GRT)),$(call dbc_orfs,$(1)) cts && \
  { [ $(DBC_BUILD)/$(1)/results/5_1_grt.odb -nt $(DBC_BUILD)/$(1)/results/4_1_cts.odb ] || \
  $(call dbc_run,$(1),$(DBC_ROOT)/flow/common/global_route.tcl,5_1_grt); } &&)

# A script of our own on a level, with the level's settings in the
# environment: $(1) level, $(2) script, $(3) log name, $(4) more settings
dbc_run = $(call dbc_orfs,$(1)) run RUN_SCRIPT=$(2) RUN_LOG_NAME_STEM=$(3) $(4)

# ============================================================================
# Stages
# ============================================================================

# A level's own ECO steps, flow/LEVEL/eco_N_*.tcl in name order, and their
# inputs, which include the procedures that the steps share
# (flow/LEVEL/eco_procs.tcl; stage_stamp.py keys them all apart)
$(foreach level,$(DBC_LEVELS),$(eval DBC_LEVEL_ECO_$(level) := $(sort $(wildcard $(DBC_ROOT)/flow/$(level)/eco_[0-9]_*.tcl))))
$(foreach level,$(DBC_LEVELS),$(eval DBC_LEVEL_ECO_INPUTS_$(level) := $(sort $(wildcard $(DBC_ROOT)/flow/$(level)/eco_*.tcl))))

define dbc_level_rules
.PHONY: synth-$(1) floorplan-$(1) gpl-$(1) place-$(1) cts-$(1) grt-$(1) route-$(1) \
        final-$(1) eco-$(1) report-$(1) abstract-$(1) check-floorplan-$(1) clean-$(1)

synth-$(1):
	$$(call dbc_stamp,$(1))
	$$(call dbc_orfs,$(1)) synth

floorplan-$(1):
	$$(call dbc_stamp,$(1))
	$$(call dbc_orfs,$(1)) floorplan

gpl-$(1):
	$$(call dbc_stamp,$(1))
	$$(call dbc_orfs,$(1)) 3_3_place_gp

place-$(1):
	$$(call dbc_stamp,$(1))
	$$(call dbc_orfs,$(1)) place

cts-$(1):
	$$(call dbc_stamp,$(1))
	$$(call dbc_orfs,$(1)) cts

grt-$(1):
	$$(call dbc_stamp,$(1))
	$$(call dbc_orfs,$(1)) $(DBC_BUILD)/$(1)/results/5_1_grt.odb

route-$(1):
	$$(call dbc_stamp,$(1))
	$$(call dbc_grt,$(1)) $$(call dbc_orfs,$(1)) route

final-$(1):
	$$(call dbc_stamp,$(1))
	$$(call dbc_grt,$(1)) $$(call dbc_orfs,$(1)) finish

# The ECO repairs the routed database and writes the fill stage again, from
# which the flow's final report and GDS are redone.
# The ECO's log is made only after the final stage, also under make -j.
eco-$(1): final-$(1)
	$(MAKE) --no-print-directory $(DBC_BUILD)/$(1)/logs/6_eco.log \
	  $(if $(DBC_LEVEL_ECO_$(1)),$(DBC_BUILD)/$(1)/logs/6_eco_level.log)

# The judge's database is kept as 6_1_base, from which a level's own ECO
# steps start.
$(DBC_BUILD)/$(1)/logs/6_eco.log: $(DBC_BUILD)/$(1)/results/5_route.odb $(DBC_ROOT)/flow/common/eco.tcl \
  $(DBC_ROOT)/flow/common/eco_extract.tcl $(DBC_ROOT)/flow/common/eco_judge.tcl $(DBC_ROOT)/flow/common/eco_figures.tcl
	$$(call dbc_run,$(1),$(DBC_ROOT)/flow/common/eco_extract.tcl,6_eco_extract)
	$$(call dbc_run,$(1),$(DBC_ROOT)/flow/common/eco.tcl,6_eco)
	$$(call dbc_run,$(1),$(DBC_ROOT)/flow/common/eco_judge.tcl,6_eco_judge)
	cp $(DBC_BUILD)/$(1)/results/6_1_fill.odb $(DBC_BUILD)/$(1)/results/6_1_base.odb
	cp $(DBC_BUILD)/$(1)/results/6_1_fill.sdc $(DBC_BUILD)/$(1)/results/6_1_base.sdc
	$$(call dbc_orfs,$(1)) do-6_report do-gds
	touch $$@

# A level's own ECO steps, in name order, each with its own judge among them
$(DBC_BUILD)/$(1)/logs/6_eco_level.log: $(DBC_BUILD)/$(1)/logs/6_eco.log $(DBC_LEVEL_ECO_INPUTS_$(1))
	$$(foreach step,$(DBC_LEVEL_ECO_$(1)),$$(call dbc_run,$(1),$$(step),6_$$(basename $$(notdir $$(step)))) && ) true
	$$(call dbc_orfs,$(1)) do-6_report do-gds
	touch $$@

# One session for each mode, so that no constraint of one mode stays behind
# in the next.
report-$(1): eco-$(1)
	$$(foreach mode,func shift bist,$$(call dbc_run,$(1),$(DBC_ROOT)/flow/common/report.tcl,report_6_final_$$(mode),DBC_STAGE=6_final DBC_MODE=$$(mode)) && ) true

# Each corner's view is written in a session of its own, because with several
# corners loaded the fast view takes the slow clock-to-output. Views are
# copied into results only when their content changed, so that the top is
# not rebuilt for nothing.
abstract-$(1): $(if $(filter 6_final,$(DBC_ABSTRACT_STAGE)),eco-$(1),cts-$(1))
	rm -rf $(DBC_BUILD)/$(1)/abstract && mkdir -p $(DBC_BUILD)/$(1)/abstract
	$$(foreach corner,slow fast typical,$$(call dbc_run,$(1),$(DBC_ROOT)/flow/common/abstract.tcl,abstract_$$(corner),DBC_STAGE=$(DBC_ABSTRACT_STAGE) CORNERS=$$(corner) DBC_ABSTRACT_DIR=$(DBC_BUILD)/$(1)/abstract) && ) true
	for view in $(DBC_BUILD)/$(1)/abstract/$(1)*; do \
	  cmp -s $$$$view $(DBC_BUILD)/$(1)/results/$$$$(basename $$$$view) || cp $$$$view $(DBC_BUILD)/$(1)/results/; \
	done

check-floorplan-$(1): place-$(1)
	$$(call dbc_run,$(1),$(DBC_ROOT)/scripts/check_floorplan.py,check_floorplan,DBC_STAGE=3_place)

clean-$(1):
	rm -rf $(DBC_BUILD)/$(1)
endef

$(foreach level,$(DBC_LEVELS),$(eval $(call dbc_level_rules,$(level))))

# The top is built on the partitions' routed abstracts
synth-dbc_top floorplan-dbc_top gpl-dbc_top place-dbc_top cts-dbc_top grt-dbc_top \
route-dbc_top final-dbc_top: | abstract-dbc_tile abstract-dbc_propagation

# ============================================================================
# Floorplan check on a bad input
# ============================================================================

# A copy of the placed tile with one slice macro turned upright in the
# mirrored place, and a settings file that lets the tile route on M7. The
# check must fail on each.
.PHONY: check-floorplan-bad
check-floorplan-bad: place-dbc_tile
	$(call dbc_run,dbc_tile,$(DBC_ROOT)/flow/common/rotate_macro.tcl,bad_macro,DBC_STAGE=3_place)
	! $(call dbc_run,dbc_tile,$(DBC_ROOT)/scripts/check_floorplan.py,check_bad_macro,DBC_STAGE=bad_macro)
	! $(call dbc_run,dbc_tile,$(DBC_ROOT)/scripts/check_floorplan.py,check_bad_layer,DBC_STAGE=3_place MAX_ROUTING_LAYER=M7)

# ============================================================================
# Clock arrival at the partition pins
# ============================================================================

# One session for each corner, as the partitions' views are written
DBC_CLOCK_STAGE ?= 6_final

.PHONY: clock-report
clock-report:
	$(foreach corner,slow fast,$(call dbc_run,dbc_top,$(DBC_ROOT)/flow/common/clock_report.tcl,clock_report_$(corner),DBC_STAGE=$(DBC_CLOCK_STAGE) CORNERS=$(corner)) && ) true
