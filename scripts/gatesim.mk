# ============================================================================
# gatesim.mk : BIST bench run on the final netlists
# ============================================================================

DBC_ROOT                 ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
DBC_BUILD                ?= $(DBC_ROOT)/build
PYTHON_EXE               ?= python3

# ----------------------------------------------------------------------------
# Netlists and run settings
# ----------------------------------------------------------------------------

DBC_GATESIM_TOP          ?= $(DBC_BUILD)/dbc_top/results/6_final.v
DBC_GATESIM_TILE         ?= $(DBC_BUILD)/dbc_tile/results/6_final.v
DBC_GATESIM_PROPAGATION  ?= $(DBC_BUILD)/dbc_propagation/results/6_final.v
DBC_GATESIM_WORK         ?= $(DBC_BUILD)/gatesim
DBC_GATESIM_STARTS       ?= 1 2 ones
DBC_GATESIM_JOBS         ?= 2
DBC_GATESIM_BUILD_LIMIT  ?= 5400
DBC_GATESIM_RUN_LIMIT    ?= 7200

# Specification figures of the March run
DBC_BIST_MACROS          := 41
DBC_BIST_ACTIVE_LIMIT    := 12
DBC_BIST_CYCLE_LIMIT     := 16000

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

.PHONY: gatesim-bist

gatesim-bist:
	$(PYTHON_EXE) $(DBC_ROOT)/scripts/gatesim_bist.py \
	  --netlist dbc_top=$(DBC_GATESIM_TOP) \
	  --netlist dbc_tile=$(DBC_GATESIM_TILE) \
	  --netlist dbc_propagation=$(DBC_GATESIM_PROPAGATION) \
	  --macros $(DBC_BIST_MACROS) --active-limit $(DBC_BIST_ACTIVE_LIMIT) --cycle-limit $(DBC_BIST_CYCLE_LIMIT) \
	  --starts $(DBC_GATESIM_STARTS) --jobs $(DBC_GATESIM_JOBS) --work $(DBC_GATESIM_WORK) \
	  --build-limit $(DBC_GATESIM_BUILD_LIMIT) --run-limit $(DBC_GATESIM_RUN_LIMIT)
