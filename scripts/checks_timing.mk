# ============================================================================
# checks_timing.mk : flat timing, SLVT share and utilization checks
# ============================================================================

DBC_ROOT      ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
DBC_BUILD     ?= $(DBC_ROOT)/build
FLOW_HOME     ?= /opt/orfs/flow
OPENROAD_EXE  ?= openroad
PYTHON_EXE    ?= python3
STA_EXE       ?= sta
DBC_CHECKS    ?= $(DBC_BUILD)/checks
DBC_BAD       := $(DBC_CHECKS)/bad
DBC_ODB_RUN    = $(OPENROAD_EXE) -python -exit -no_splash

# A bad input must give the check's own verdict, not a crash: $(1) log,
# $(2) verdict pattern, $(3) command
expect_failure = $(3) > $(1) 2>&1; status=$$?; cat $(1); \
  if [ $$status -eq 0 ]; then echo "The check passed on a bad input."; exit 1; fi; \
  grep -Eq '$(2)' $(1) || { echo "The check failed without its verdict."; exit 1; }

.PHONY: flat-timing flat-timing-bad slvt-share slvt-share-bad utilization utilization-bad

# ============================================================================
# Flat timing
# ============================================================================

# FLAT_LAYOUT = signoff reads build/signoff/LEVEL, as the sign-off command
# writes it. FLAT_LAYOUT = orfs with FLAT_FROM = $(DBC_BUILD) reads the
# flow's own final netlist and SPEF.
FLAT_LAYOUT   ?= signoff
FLAT_FROM     ?= $(DBC_BUILD)/signoff
FLAT_REPORTS  ?= $(DBC_CHECKS)/flat_timing
FLAT_MODES    ?= func shift bist
FLAT_CORNERS  ?= SS FF

flat_netlist   = $(if $(filter signoff,$(FLAT_LAYOUT)),layout/final.v,results/6_final.v)
flat_spef      = $(if $(filter signoff,$(FLAT_LAYOUT)),parasitics/SS.spef,results/6_final.spef)
flat_timing    = $(PYTHON_EXE) $(DBC_ROOT)/scripts/flat_timing.py --layout $(FLAT_LAYOUT) \
  --platform $(FLOW_HOME)/platforms/asap7 --sta $(STA_EXE) \
  --top $(FLAT_FROM)/dbc_top --tile $(FLAT_FROM)/dbc_tile

flat-timing:
	$(flat_timing) --propagation $(FLAT_FROM)/dbc_propagation \
	  --reports $(FLAT_REPORTS) --modes $(FLAT_MODES) --corners $(FLAT_CORNERS)

# Three bad inputs, each in the functional mode at SS: the propagation
# partition's SPEF cut after half of its nets, the same folder without a
# SPEF, and the top's constraints with one port name that matches nothing.
flat-timing-bad:
	rm -rf $(DBC_BAD)/flat && mkdir -p $(DBC_BAD)/flat/cut/$(dir $(flat_netlist)) \
	  $(DBC_BAD)/flat/cut/$(dir $(flat_spef)) $(DBC_BAD)/flat/missing/$(dir $(flat_netlist))
	ln -s $(FLAT_FROM)/dbc_propagation/$(flat_netlist) $(DBC_BAD)/flat/cut/$(flat_netlist)
	ln -s $(FLAT_FROM)/dbc_propagation/$(flat_netlist) $(DBC_BAD)/flat/missing/$(flat_netlist)
	nets=$$(grep -c '^\*D_NET' $(FLAT_FROM)/dbc_propagation/$(flat_spef)) && \
	  awk -v keep=$$((nets / 2)) '/^\*D_NET/ {count++} count <= keep' \
	  $(FLAT_FROM)/dbc_propagation/$(flat_spef) > $(DBC_BAD)/flat/cut/$(flat_spef)
	$(call expect_failure,$(DBC_BAD)/flat/cut.log,^FLAT TIMING FAIL: .*u_propagation has [1-9],\
	  $(flat_timing) --propagation $(DBC_BAD)/flat/cut --reports $(DBC_BAD)/flat/cut_reports \
	  --modes func --corners SS)
	$(call expect_failure,$(DBC_BAD)/flat/missing.log,^FLAT TIMING ERROR: .*missing input,\
	  $(flat_timing) --propagation $(DBC_BAD)/flat/missing --reports $(DBC_BAD)/flat/missing_reports \
	  --modes func --corners SS)
	mkdir -p $(DBC_BAD)/flat/constraints
	cp $(DBC_ROOT)/constraints/dbc_top.* $(DBC_BAD)/flat/constraints
	sed -i 's/get_ports irq\]/get_ports interrupt_request]/' $(DBC_BAD)/flat/constraints/dbc_top.common.tcl
	grep -q interrupt_request $(DBC_BAD)/flat/constraints/dbc_top.common.tcl
	$(call expect_failure,$(DBC_BAD)/flat/constraint.log,^FLAT TIMING ERROR: .*match nothing,\
	  $(flat_timing) --propagation $(FLAT_FROM)/dbc_propagation --constraints $(DBC_BAD)/flat/constraints \
	  --reports $(DBC_BAD)/flat/constraint_reports --modes func --corners SS)

# ============================================================================
# SLVT share
# ============================================================================

SLVT_STAGE    ?= 6_final
slvt_database  = $(DBC_BUILD)/$(1)/results/$(SLVT_STAGE).odb

slvt-share:
	$(DBC_ODB_RUN) $(DBC_ROOT)/scripts/slvt_share.py $(call slvt_database,dbc_tile) \
	  $(call slvt_database,dbc_propagation) $(call slvt_database,dbc_top)

# Every cell of a tile copy that has an SLVT twin is swapped to it.
define slvt_swap
import sys
import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
swapped = 0
for inst in database.getChip().getBlock().getInsts():
    name = inst.getMaster().getName()
    if inst.getMaster().getType() != "CORE" or not name.endswith(("_75t_L", "_75t_R")):
        continue
    twin = database.findMaster(name.rsplit("_", 1)[0] + "_SL")
    if twin is not None:
        inst.swapMaster(twin)
        swapped += 1
print(f"Swapped {swapped} cells to SLVT.")
odb.write_db(database, sys.argv[2])
endef

slvt-share-bad:
	rm -rf $(DBC_BAD)/slvt && mkdir -p $(DBC_BAD)/slvt
	$(shell mkdir -p $(DBC_BAD))$(file >$(DBC_BAD)/slvt_swap.py,$(slvt_swap))
	$(DBC_ODB_RUN) $(DBC_BAD)/slvt_swap.py $(call slvt_database,dbc_tile) $(DBC_BAD)/slvt/dbc_tile.odb
	$(call expect_failure,$(DBC_BAD)/slvt/slvt_share.log,^SLVT SHARE FAIL,\
	  $(DBC_ODB_RUN) $(DBC_ROOT)/scripts/slvt_share.py $(DBC_BAD)/slvt/dbc_tile.odb)

# ============================================================================
# Utilization
# ============================================================================

UTILIZATION_STAGE ?= 3_place
utilization_database = $(DBC_BUILD)/$(1)/results/$(UTILIZATION_STAGE).odb

utilization:
	$(DBC_ODB_RUN) $(DBC_ROOT)/scripts/utilization.py $(call utilization_database,dbc_tile) \
	  $(call utilization_database,dbc_propagation) $(call utilization_database,dbc_top)

# The east far tile of a top copy is moved 8 um east, which widens its
# channel past the limit.
define channel_widen
import sys
import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
inst = block.findInst("u_tile_east_far")
status = inst.getPlacementStatus()
inst.setPlacementStatus("PLACED")
x, y = inst.getLocation()
inst.setLocation(x + 8 * block.getDbUnitsPerMicron(), y)
inst.setPlacementStatus(status)
print(f"Moved {inst.getName()} 8 um east.")
odb.write_db(database, sys.argv[2])
endef

utilization-bad:
	rm -rf $(DBC_BAD)/utilization && mkdir -p $(DBC_BAD)/utilization
	$(shell mkdir -p $(DBC_BAD))$(file >$(DBC_BAD)/channel_widen.py,$(channel_widen))
	$(DBC_ODB_RUN) $(DBC_BAD)/channel_widen.py $(call utilization_database,dbc_top) \
	  $(DBC_BAD)/utilization/dbc_top.odb
	$(call expect_failure,$(DBC_BAD)/utilization/utilization.log,^UTILIZATION FAIL: .*channel,\
	  $(DBC_ODB_RUN) $(DBC_ROOT)/scripts/utilization.py $(DBC_BAD)/utilization/dbc_top.odb)

# ============================================================================
# Budgeted ports under case analysis
# ============================================================================

.PHONY: case-budget case-budget-bad

# A port with an interface budget must stay timed in the modes of that
# budget. The bad input is a copy of the top's constraints with bist_mode
# held again in the functional mode.
case-budget:
	$(PYTHON_EXE) $(DBC_ROOT)/scripts/case_budget.py signoff/dbc_top.toml

case-budget-bad:
	rm -rf $(DBC_BAD)/case_budget && mkdir -p $(DBC_BAD)/case_budget
	cp $(DBC_ROOT)/constraints/dbc_top.* $(DBC_BAD)/case_budget/
	sed -i '/get_ports scan_en/a set_case_analysis 0 [get_ports bist_mode]' \
	  $(DBC_BAD)/case_budget/dbc_top.func.sdc
	grep -q 'get_ports bist_mode' $(DBC_BAD)/case_budget/dbc_top.func.sdc
	$(call expect_failure,$(DBC_BAD)/case_budget/case_budget.log,^CASE BUDGET FAIL: 1 ,\
	  $(PYTHON_EXE) $(DBC_ROOT)/scripts/case_budget.py signoff/dbc_top.toml \
	  --sdc func=$(DBC_BAD)/case_budget/dbc_top.func.sdc)
