# ============================================================================
# checks_sim.mk : scan chain, scan shift and reset simulation checks
# ============================================================================

DBC_ROOT        ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
DBC_BUILD       ?= $(DBC_ROOT)/build
OPENROAD_EXE    ?= openroad
PYTHON_EXE      ?= python3
DBC_SIMWORK     ?= $(DBC_BUILD)/simwork

# Database stage that the scan checks read, and netlist stage of the reset
# simulation on gates
DBC_SCAN_STAGE  ?= 6_final
DBC_RESET_STAGE ?= 1_2_yosys
DBC_SHIFT_LIMIT ?= 7200

DBC_SIM_PARTITIONS := dbc_tile dbc_propagation
DBC_SIM_LEVELS     := $(DBC_SIM_PARTITIONS) dbc_top

dbc_scan_db          = $(DBC_BUILD)/$(1)/results/$(DBC_SCAN_STAGE).odb
dbc_scan_description = $(DBC_SIMWORK)/$(1).scan_chains.json
dbc_scan_chains      = $(OPENROAD_EXE) -python -exit $(DBC_ROOT)/scripts/scan_chains.py
dbc_scan_shift       = $(PYTHON_EXE) $(DBC_ROOT)/scripts/scan_shift.py
dbc_scan_bad         = $(DBC_ROOT)/scripts/scan_shift_bad.py

# A bad input must fail its check, and with the expected message: $(1)
# command, $(2) log, $(3) message
dbc_expect_fail = $(1) > $(2) 2>&1; status=$$?; cat $(2); test $$status -ne 0 && grep -q '$(3)' $(2)

# The top's chains pass through the partitions, whose descriptions it reads
DBC_TOP_PARTITION_CHAINS = $(foreach level,$(DBC_SIM_PARTITIONS),--partition $(call dbc_scan_description,$(level)))
DBC_TOP_PARTITION_NETLISTS = $(foreach level,$(DBC_SIM_PARTITIONS),--netlist $(level)=$(call dbc_scan_db,$(level)))

.PHONY: checks-sim checks-sim-bad reset-sim reset-sim-netlist reset-sim-bad reset-sim-netlist-bad

checks-sim: $(foreach level,$(DBC_SIM_LEVELS),scan-shift-$(level)) reset-sim reset-sim-netlist

checks-sim-bad: $(foreach level,$(DBC_SIM_PARTITIONS),scan-shift-bad-$(level)) scan-chains-bad-dbc_top \
                scan-chains-bad-stage-dbc_top reset-sim-bad reset-sim-netlist-bad

# ============================================================================
# Scan chains and shift
# ============================================================================

# $(1) level, $(2) descriptions it needs, $(3) their arguments, $(4) the
# partitions' netlists, $(5) the fault that two swapped SI pins show
define dbc_scan_rules
.PHONY: scan-chains-$(1) scan-shift-$(1) scan-chains-bad-$(1) scan-shift-bad-$(1)

scan-chains-$(1): $(2)
	@mkdir -p $(DBC_SIMWORK)
	$$(dbc_scan_chains) --db $$(call dbc_scan_db,$(1)) --output $$(call dbc_scan_description,$(1)) $(3)

scan-shift-$(1): scan-chains-$(1)
	$$(dbc_scan_shift) --chains $$(call dbc_scan_description,$(1)) --netlist $(1)=$$(call dbc_scan_db,$(1)) $(4) \
	  --work $(DBC_SIMWORK)/scan_shift_$(1) --time-limit $(DBC_SHIFT_LIMIT)

# One SI moved to another chain, then two SI pins of different chains
# swapped
scan-chains-bad-$(1): scan-chains-$(1)
	$(OPENROAD_EXE) -python -exit $(dbc_scan_bad) move-si --db $$(call dbc_scan_db,$(1)) \
	  --chains $$(call dbc_scan_description,$(1)) --output $(DBC_SIMWORK)/$(1).bad_si.odb
	$$(call dbc_expect_fail,$$(dbc_scan_chains) --db $(DBC_SIMWORK)/$(1).bad_si.odb \
	  --output $(DBC_SIMWORK)/$(1).bad_si.scan_chains.json $(3),$(DBC_SIMWORK)/$(1).bad_si.chains.log,ends after)
	$(OPENROAD_EXE) -python -exit $(dbc_scan_bad) swap-si --db $$(call dbc_scan_db,$(1)) \
	  --chains $$(call dbc_scan_description,$(1)) --output $(DBC_SIMWORK)/$(1).swapped_si.odb
	$$(call dbc_expect_fail,$$(dbc_scan_chains) --db $(DBC_SIMWORK)/$(1).swapped_si.odb \
	  --output $(DBC_SIMWORK)/$(1).swapped_si.scan_chains.json $(3),$(DBC_SIMWORK)/$(1).swapped_si.chains.log,$(5))

# The same netlist against the good description, then the good netlist
# against a description with one chain a flop too long
scan-shift-bad-$(1): scan-chains-bad-$(1)
	$$(call dbc_expect_fail,$$(dbc_scan_shift) --chains $$(call dbc_scan_description,$(1)) \
	  --netlist $(1)=$(DBC_SIMWORK)/$(1).bad_si.odb $(4) --work $(DBC_SIMWORK)/scan_shift_bad_si_$(1) \
	  --time-limit $(DBC_SHIFT_LIMIT),$(DBC_SIMWORK)/$(1).bad_si.shift.log,SCAN SHIFT FAIL: [0-9]* of)
	$(PYTHON_EXE) $(dbc_scan_bad) lengthen --chains $$(call dbc_scan_description,$(1)) \
	  --output $(DBC_SIMWORK)/$(1).bad_length.scan_chains.json
	$$(call dbc_expect_fail,$$(dbc_scan_shift) --chains $(DBC_SIMWORK)/$(1).bad_length.scan_chains.json \
	  --netlist $(1)=$$(call dbc_scan_db,$(1)) $(4) --work $(DBC_SIMWORK)/scan_shift_bad_length_$(1) \
	  --time-limit $(DBC_SHIFT_LIMIT),$(DBC_SIMWORK)/$(1).bad_length.shift.log,SCAN SHIFT FAIL: 1 of)
endef

$(foreach level,$(DBC_SIM_PARTITIONS),$(eval $(call dbc_scan_rules,$(level),,,,over 1200)))
$(eval $(call dbc_scan_rules,dbc_top,$(foreach level,$(DBC_SIM_PARTITIONS),scan-chains-$(level)),$(DBC_TOP_PARTITION_CHAINS),$(DBC_TOP_PARTITION_NETLISTS),clock domains))

# A synchronizer's first stage moved to the end of one of the top's chains
.PHONY: scan-chains-bad-stage-dbc_top
scan-chains-bad-stage-dbc_top: scan-chains-dbc_top
	$(OPENROAD_EXE) -python -exit $(dbc_scan_bad) end-on-first-stage --db $(call dbc_scan_db,dbc_top) \
	  --chains $(call dbc_scan_description,dbc_top) --output $(DBC_SIMWORK)/dbc_top.first_stage_last.odb
	$(call dbc_expect_fail,$(dbc_scan_chains) --db $(DBC_SIMWORK)/dbc_top.first_stage_last.odb \
	  --output $(DBC_SIMWORK)/dbc_top.first_stage_last.scan_chains.json $(DBC_TOP_PARTITION_CHAINS),$(DBC_SIMWORK)/dbc_top.first_stage_last.chains.log,first stage)

# ============================================================================
# Reset simulation
# ============================================================================

reset-sim:
	$(PYTHON_EXE) $(DBC_ROOT)/scripts/reset_sim.py --work $(DBC_SIMWORK)/reset_rtl

dbc_reset_netlist = $(DBC_BUILD)/$(1)/results/$(DBC_RESET_STAGE).v
DBC_RESET_PARTITION_NETLISTS = $(foreach level,$(DBC_SIM_PARTITIONS),--netlist $(level)=$(call dbc_reset_netlist,$(level)))

reset-sim-netlist:
	$(PYTHON_EXE) $(DBC_ROOT)/scripts/reset_sim.py --work $(DBC_SIMWORK)/reset_netlist \
	  --netlist dbc_top=$(call dbc_reset_netlist,dbc_top) $(DBC_RESET_PARTITION_NETLISTS)

# A copy of the RTL in which the label output's valid register has no reset
reset-sim-bad:
	$(PYTHON_EXE) $(DBC_ROOT)/scripts/reset_sim_bad.py rtl --output $(DBC_SIMWORK)/reset_bad_rtl
	$(call dbc_expect_fail,$(PYTHON_EXE) $(DBC_ROOT)/scripts/reset_sim.py --root $(DBC_SIMWORK)/reset_bad_rtl \
	  --work $(DBC_SIMWORK)/reset_bad,$(DBC_SIMWORK)/reset_bad.log,unknown m_axis_tvalid)

# A copy of the top's netlist in which the label output never sees the reset
reset-sim-netlist-bad:
	$(PYTHON_EXE) $(DBC_ROOT)/scripts/reset_sim_bad.py netlist --netlist $(call dbc_reset_netlist,dbc_top) \
	  --output $(DBC_SIMWORK)/reset_bad_netlist/dbc_top.v
	$(call dbc_expect_fail,$(PYTHON_EXE) $(DBC_ROOT)/scripts/reset_sim.py --work $(DBC_SIMWORK)/reset_netlist_bad \
	  --netlist dbc_top=$(DBC_SIMWORK)/reset_bad_netlist/dbc_top.v $(DBC_RESET_PARTITION_NETLISTS),$(DBC_SIMWORK)/reset_netlist_bad.log,unknown m_axis_tvalid)
