# ============================================================================
# handoff.mk : delivery folder and its consistency checks
# ============================================================================

DBC_ROOT      ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
DBC_BUILD     ?= $(DBC_ROOT)/build
FLOW_HOME     ?= /opt/orfs/flow
PYTHON_EXE    ?= python3
DBC_SIMWORK   ?= $(DBC_BUILD)/simwork
HANDOFF_DIR   ?= $(DBC_BUILD)/handoff
HANDOFF_BAD   := $(DBC_BUILD)/checks/bad/handoff

handoff_results    = $(DBC_BUILD)/$(1)/results
HANDOFF_PARTITIONS := dbc_tile dbc_propagation
HANDOFF_INSTANCES  := u_tile_west_far=dbc_tile u_tile_west_near=dbc_tile u_tile_east_near=dbc_tile \
                      u_tile_east_far=dbc_tile u_propagation=dbc_propagation

.PHONY: handoff handoff-gds handoff-abstracts handoff-bist-map handoff-scan handoff-bad

handoff: handoff-gds handoff-abstracts handoff-bist-map handoff-scan

# ============================================================================
# Assembled GDS
# ============================================================================

HANDOFF_TOP_GDS := $(call handoff_results,dbc_top)/6_final.gds
HANDOFF_COUNTS  := --partition dbc_tile=4 --partition dbc_propagation=1 \
                   --sram fakeram_256x128=32 --sram fakeram_256x64=9

handoff_gds_check = $(PYTHON_EXE) $(DBC_ROOT)/scripts/handoff_gds.py check --top dbc_top $(HANDOFF_COUNTS)
handoff_gds_merge = $(PYTHON_EXE) $(DBC_ROOT)/scripts/handoff_gds.py merge \
  $(foreach level,$(HANDOFF_PARTITIONS),--partition-gds $(level)=$(call handoff_results,$(level))/6_final.gds)

# Status 2 means that the top's GDS holds the partitions as empty cells. The
# partitions' own GDS files are then merged in and the result is checked.
handoff-gds:
	@mkdir -p $(HANDOFF_DIR)
	$(handoff_gds_check) $(HANDOFF_TOP_GDS) --report $(HANDOFF_DIR)/gds_check.txt; status=$$?; \
	if [ $$status -eq 0 ]; then \
	  cp $(HANDOFF_TOP_GDS) $(HANDOFF_DIR)/dbc_top.gds; \
	elif [ $$status -eq 2 ]; then \
	  $(handoff_gds_merge) $(HANDOFF_TOP_GDS) --output $(HANDOFF_DIR)/dbc_top.gds && \
	  $(handoff_gds_check) $(HANDOFF_DIR)/dbc_top.gds --report $(HANDOFF_DIR)/gds_check.txt; \
	else \
	  exit 1; \
	fi

# ============================================================================
# Partition abstracts
# ============================================================================

handoff-abstracts:
	$(PYTHON_EXE) $(DBC_ROOT)/scripts/handoff_abstracts.py \
	  $(foreach level,$(HANDOFF_PARTITIONS),--level $(level)=$(call handoff_results,$(level))) \
	  --output $(HANDOFF_DIR)/abstracts

# ============================================================================
# BIST macro map
# ============================================================================

handoff_bist_map = $(PYTHON_EXE) $(DBC_ROOT)/scripts/handoff_bist_map.py \
  --top $(call handoff_results,dbc_top)/6_final.v \
  $(foreach level,$(HANDOFF_PARTITIONS),--partition $(level)=$(call handoff_results,$(level))/6_final.v) \
  --platform $(FLOW_HOME)/platforms/asap7 --registers $(DBC_ROOT)/rtl/top/dbc_regs.sv

handoff-bist-map:
	$(handoff_bist_map) --interface $(DBC_ROOT)/doc/interface.rst --output $(HANDOFF_DIR)/bist_macro_map.csv

# ============================================================================
# Scan chain description
# ============================================================================

# The chain trace of checks_sim.mk writes one description for each level
handoff_scan_level = --level $(1)=$(2),$(call handoff_results,$(1))/6_final.v,$(DBC_ROOT)/constraints/$(1).shift.sdc
handoff_scan = $(PYTHON_EXE) $(DBC_ROOT)/scripts/handoff_scan.py \
  $(addprefix --instance ,$(HANDOFF_INSTANCES))
HANDOFF_SCAN_LEVELS = $(foreach level,$(HANDOFF_PARTITIONS) dbc_top,\
  $(call handoff_scan_level,$(level),$(DBC_SIMWORK)/$(level).scan_chains.json))

handoff-scan: scan-chains-dbc_top
	$(handoff_scan) $(HANDOFF_SCAN_LEVELS) --output $(HANDOFF_DIR)/scan_chains.csv

# ============================================================================
# Checks on bad inputs
# ============================================================================

# The top's GDS with one slice macro taken out of the tile, and with both
# partitions emptied, which the merge must then repair. A tile LEF without
# bist_done. The interface specification with bits 38 and 39 moved to
# session 2. The tile's chain description without chain 5.
handoff_bad = $(PYTHON_EXE) $(DBC_ROOT)/scripts/handoff_bad.py

handoff-bad: scan-chains-dbc_top
	rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)/tile_results
	$(handoff_bad) gds-drop-sram $(HANDOFF_TOP_GDS) $(HANDOFF_BAD)/dropped_sram.gds \
	  --cell dbc_tile --master fakeram_256x128
	$(call expect_failure,$(HANDOFF_BAD)/dropped_sram.log,^HANDOFF CHECK FAIL: GDS: .* 37 of 41 SRAMs,\
	  $(handoff_gds_check) $(HANDOFF_BAD)/dropped_sram.gds --report $(HANDOFF_BAD)/dropped_sram.txt)
	$(handoff_bad) gds-unmerge $(HANDOFF_TOP_GDS) $(HANDOFF_BAD)/unmerged.gds \
	  --cell dbc_tile --cell dbc_propagation
	$(call expect_failure,$(HANDOFF_BAD)/unmerged.log,^HANDOFF CHECK FAIL: GDS: .*does not merge the partitions,\
	  $(handoff_gds_check) $(HANDOFF_BAD)/unmerged.gds --report $(HANDOFF_BAD)/unmerged.txt)
	$(handoff_gds_merge) $(HANDOFF_BAD)/unmerged.gds --output $(HANDOFF_BAD)/remerged.gds
	$(handoff_gds_check) $(HANDOFF_BAD)/remerged.gds --report $(HANDOFF_BAD)/remerged.txt
	for file in $(call handoff_results,dbc_tile)/*; do ln -s $$file $(HANDOFF_BAD)/tile_results/; done
	rm $(HANDOFF_BAD)/tile_results/dbc_tile.lef
	$(handoff_bad) lef-drop-pin $(call handoff_results,dbc_tile)/dbc_tile.lef \
	  $(HANDOFF_BAD)/tile_results/dbc_tile.lef --pin bist_done
	$(call expect_failure,$(HANDOFF_BAD)/abstracts.log,^HANDOFF CHECK FAIL: abstracts: 2 faults,\
	  $(PYTHON_EXE) $(DBC_ROOT)/scripts/handoff_abstracts.py --level dbc_tile=$(HANDOFF_BAD)/tile_results \
	  --output $(HANDOFF_BAD)/abstracts)
	$(handoff_bad) rst-session $(DBC_ROOT)/doc/interface.rst $(HANDOFF_BAD)/interface.rst --bits "38, 39" --session 2
	$(call expect_failure,$(HANDOFF_BAD)/bist_map.log,^HANDOFF CHECK FAIL: BIST macro map: 2 disagreements,\
	  $(handoff_bist_map) --interface $(HANDOFF_BAD)/interface.rst --output $(HANDOFF_BAD)/bist_macro_map.csv)
	$(handoff_bad) scan-drop-chain $(DBC_SIMWORK)/dbc_tile.scan_chains.json \
	  $(HANDOFF_BAD)/dbc_tile.scan_chains.json --chain 5
	$(call expect_failure,$(HANDOFF_BAD)/scan.log,^HANDOFF CHECK FAIL: scan chains: [0-9]+ faults,\
	  $(handoff_scan) $(call handoff_scan_level,dbc_tile,$(HANDOFF_BAD)/dbc_tile.scan_chains.json) \
	  $(call handoff_scan_level,dbc_propagation,$(DBC_SIMWORK)/dbc_propagation.scan_chains.json) \
	  $(call handoff_scan_level,dbc_top,$(DBC_SIMWORK)/dbc_top.scan_chains.json) \
	  --output $(HANDOFF_BAD)/scan_chains.csv)
