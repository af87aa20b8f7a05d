# ============================================================================
# Makefile : Donnerpass-DBC build, check and sign-off targets
# ============================================================================

LEVELS  := dbc_tile dbc_propagation dbc_top
SIGNOFF ?= signoff

include flow/flow.mk
include scripts/checks_sim.mk
include scripts/gatesim.mk
include scripts/checks_timing.mk
include scripts/handoff.mk

.PHONY: all cases bench early ci signoff lock

all: bench

# ----------------------------------------------------------------------------
# Test inputs
# ----------------------------------------------------------------------------

cases:
	python3 scripts/gen_cases.py

# ----------------------------------------------------------------------------
# Sign-off checks that need only the sources
# ----------------------------------------------------------------------------

lock:
	$(SIGNOFF) lock

bench:
	@for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --only lock,design,bench,coverage,mutants || exit 1; \
	done

# The top's early netlist holds the partitions as black boxes, so that it
# needs no partition views.
DBC_MACRO_VIEWS := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib \
                   $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib
DBC_MACRO_LEFS  := $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef \
                   $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef
DBC_ALL_RTL     := $(abspath $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/tile/*.sv)) \
                   $(sort $(wildcard rtl/propagation/*.sv)) $(sort $(wildcard rtl/top/*.sv)))

.PHONY: synth-early-dbc_top
synth-early-dbc_top:
	$(call dbc_orfs,dbc_top_early) DESIGN_CONFIG=$(DBC_ROOT)/flow/dbc_top/config.mk \
	  SYNTH_BLACKBOXES="dbc_tile dbc_propagation" VERILOG_FILES="$(DBC_ALL_RTL)" \
	  ADDITIONAL_LIBS="$(DBC_MACRO_VIEWS)" ADDITIONAL_LEFS="$(DBC_MACRO_LEFS)" \
	  DBC_SLOW_VIEWS= DBC_FAST_VIEWS= $(DBC_BUILD)/dbc_top_early/results/1_2_yosys.v
	python3 scripts/early_netlist.py build/dbc_top_early/results/1_2_yosys.v build/dbc_top_early/results/early.v

# Constraints of each level: the tile on its global placement, the others on
# their synthesized netlists
early: gpl-dbc_tile synth-dbc_propagation synth-early-dbc_top
	$(SIGNOFF) run signoff/dbc_tile.toml --early build/dbc_tile/results/3_3_place_gp.odb
	$(SIGNOFF) run signoff/dbc_propagation.toml --early build/dbc_propagation/results/1_2_yosys.v
	$(SIGNOFF) run signoff/dbc_top.toml --early build/dbc_top_early/results/early.v

# ----------------------------------------------------------------------------
# Floorplan and scan targets on the tile's global placement
# ----------------------------------------------------------------------------

# The check runs on the tile as placed, and must fail on a copy with one
# slice macro turned upright and on settings that let the tile route on M7.
.PHONY: check-floorplan-gpl
check-floorplan-gpl: gpl-dbc_tile
	$(call dbc_run,dbc_tile,$(DBC_ROOT)/scripts/check_floorplan.py,check_floorplan_gp,DBC_STAGE=3_3_place_gp)
	$(call dbc_run,dbc_tile,$(DBC_ROOT)/flow/common/rotate_macro.tcl,bad_macro_gp,DBC_STAGE=3_3_place_gp)
	! $(call dbc_run,dbc_tile,$(DBC_ROOT)/scripts/check_floorplan.py,check_bad_macro_gp,DBC_STAGE=bad_macro)
	! $(call dbc_run,dbc_tile,$(DBC_ROOT)/scripts/check_floorplan.py,check_bad_layer_gp,DBC_STAGE=3_3_place_gp MAX_ROUTING_LAYER=M7)

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

ci: bench case-budget case-budget-bad early check-floorplan-gpl

# ----------------------------------------------------------------------------
# Full build and sign-off
# ----------------------------------------------------------------------------

# Every level from its sources to GDS, the sign-off command on each, and the
# project's own checks. The partitions build side by side, and each
# partition's sign-off runs while the top is laid out on its views; the
# top's own sign-off starts once theirs have ended. Every
# sign-off and check runs whatever the verdict of another; the target fails
# if any of them fails, and prints each level's verdict and the wall time.
# Each sign-off records its figures in runs/signoff.csv, which is committed
# with the run's results.
.PHONY: $(addprefix signoff-,$(LEVELS))
$(addprefix signoff-,$(LEVELS)): signoff-%: report-%
	mkdir -p $(DBC_BUILD)/verdicts
	$(SIGNOFF) run signoff/$*.toml --record > $(DBC_BUILD)/verdicts/$*.log 2>&1; \
	  echo $$? > $(DBC_BUILD)/verdicts/$*.status; tail -1 $(DBC_BUILD)/verdicts/$*.log

# The top's check 'levels' reads each partition's own run under build/signoff
# as it stands when the top's run starts: started beside them, the top's
# sign-off found their folders emptied for their new runs and failed levels
# ("no run of its own has judged this GDS") although both partitions then
# passed (first run of release 1.1). The top's run therefore waits for
# theirs; its layout and reports still run beside them.
signoff-dbc_top: | signoff-dbc_tile signoff-dbc_propagation

signoff:
	@start=$$(date +%s); status=0; rm -rf $(DBC_BUILD)/verdicts; \
	$(MAKE) -j3 $(addprefix signoff-,$(LEVELS)) || status=1; \
	$(MAKE) -k checks-sim handoff-flat-timing slvt-share utilization case-budget || status=1; \
	for level in $(LEVELS); do \
	  if [ -s $(DBC_BUILD)/verdicts/$$level.status ]; then \
	    echo "$$level: $$(tail -1 $(DBC_BUILD)/verdicts/$$level.log)"; \
	    tail -1 $(DBC_BUILD)/verdicts/$$level.log | grep -q '^SIGNOFF PASS' || status=1; \
	  else echo "$$level: no sign-off run"; status=1; fi; \
	done; \
	echo "make signoff: $$(( $$(date +%s) - start )) s, status $$status"; exit $$status
