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
STA_EXE       ?= sta

handoff_results    = $(DBC_BUILD)/$(1)/results
HANDOFF_PARTITIONS := dbc_tile dbc_propagation
HANDOFF_INSTANCES  := u_tile_west_far=dbc_tile u_tile_west_near=dbc_tile u_tile_east_near=dbc_tile \
                      u_tile_east_far=dbc_tile u_propagation=dbc_propagation
HANDOFF_LEVELS     := dbc_top $(HANDOFF_PARTITIONS)
HANDOFF_LAYOUTS    ?= $(DBC_BUILD)/signoff
HANDOFF_MODES      := func shift bist
HANDOFF_CORNERS    := SS FF

.PHONY: handoff handoff-gds handoff-abstracts handoff-bist-map handoff-scan handoff-bad \
        handoff-netlist handoff-spef handoff-sdc $(addprefix handoff-sdc-,$(HANDOFF_LEVELS)) \
        handoff-flat-timing handoff-sdc-bad

handoff: handoff-gds handoff-abstracts handoff-bist-map handoff-scan handoff-netlist handoff-spef \
         handoff-sdc handoff-flat-timing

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
# Flat netlist and parasitics
# ============================================================================

# Every level as the sign-off command laid it out and extracted it. The
# sign-off's copy of the layout must be the level's final database: in the
# make signoff of a0ac98d the top's sign-off did not run, and the flat
# netlist took the top of an earlier sign-off without a word. The sign-off
# writes its own database and DEF (byte for byte they differ from the
# flow's, with names unescaped), and the same netlist: the two netlists
# must be equal.
handoff_same_layout = for level in $(HANDOFF_LEVELS); do \
	  cmp -s $(call handoff_results,$$level)/6_final.v $(HANDOFF_LAYOUTS)/$$level/layout/final.v || \
	  { echo "handoff: the sign-off layout of $$level is not its final database (netlist $(call handoff_results,$$level)/6_final.v differs)"; exit 1; }; \
	done

handoff-netlist:
	rm -rf $(HANDOFF_DIR)/netlist && mkdir -p $(HANDOFF_DIR)/netlist
	$(handoff_same_layout)
	for level in $(HANDOFF_LEVELS); do \
	  cp $(HANDOFF_LAYOUTS)/$$level/layout/final.v $(HANDOFF_DIR)/netlist/$$level.v || exit 1; \
	done

handoff-spef:
	rm -rf $(HANDOFF_DIR)/spef && mkdir -p $(HANDOFF_DIR)/spef
	$(handoff_same_layout)
	for level in $(HANDOFF_LEVELS); do \
	  for corner in $(HANDOFF_CORNERS); do \
	    cp $(HANDOFF_LAYOUTS)/$$level/parasitics/$$corner.spef $(HANDOFF_DIR)/spef/$$level.$$corner.spef || exit 1; \
	  done; \
	done

# ============================================================================
# Standalone SDC
# ============================================================================

# Clocks of each mode, periods in ps
HANDOFF_CLOCKS_dbc_top_func    := core_clk:1000,fabric_clk:2500
HANDOFF_CLOCKS_dbc_top_shift   := core_clk:10000,fabric_clk:10000
HANDOFF_CLOCKS_dbc_top_bist    := core_clk:1000,fabric_clk:2500
HANDOFF_CLOCKS_partition_func  := core_clk:1000
HANDOFF_CLOCKS_partition_shift := core_clk:10000
HANDOFF_CLOCKS_partition_bist  := core_clk:1000

handoff_clocks     = $(HANDOFF_CLOCKS_$(if $(filter dbc_top,$(1)),dbc_top,partition)_$(2))
handoff_sdc        = $(PYTHON_EXE) $(DBC_ROOT)/scripts/handoff_sdc.py
HANDOFF_SDC_EXPECT = $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),\
  --expect $(level).$(mode)=$(call handoff_clocks,$(level),$(mode))))
HANDOFF_VIEWS      = $(foreach level,$(HANDOFF_PARTITIONS),\
  --view SS=$(call handoff_results,$(level))/$(level)_slow.lib --view FF=$(call handoff_results,$(level))/$(level)_fast.lib)

# The timer reads each level's delivered netlist and parasitics with the
# project's constraints, and writes what it holds as plain SDC. The top
# holds the partitions by their Liberty views, as in its sign-off.
$(addprefix handoff-sdc-,$(HANDOFF_LEVELS)): handoff-sdc-%: handoff-netlist handoff-spef
	$(handoff_sdc) write --level $* --netlist $(HANDOFF_DIR)/netlist/$*.v \
	  $(foreach corner,$(HANDOFF_CORNERS),--spef $(corner)=$(HANDOFF_DIR)/spef/$*.$(corner).spef) \
	  $(if $(filter dbc_top,$*),$(HANDOFF_VIEWS)) --modes $(HANDOFF_MODES) \
	  --platform $(FLOW_HOME)/platforms/asap7 --sta $(STA_EXE) \
	  --output $(HANDOFF_DIR)/sdc --reports $(HANDOFF_DIR)/sdc_logs

handoff-sdc: $(addprefix handoff-sdc-,$(HANDOFF_LEVELS))
	$(handoff_sdc) check $(HANDOFF_DIR)/sdc $(HANDOFF_SDC_EXPECT) > $(HANDOFF_DIR)/sdc_check.txt; \
	  status=$$?; cat $(HANDOFF_DIR)/sdc_check.txt; exit $$status

# ============================================================================
# Flat timing of the delivered files
# ============================================================================

handoff_flat_timing = $(PYTHON_EXE) $(DBC_ROOT)/scripts/flat_timing.py --layout handoff \
  --platform $(FLOW_HOME)/platforms/asap7 --sta $(STA_EXE) \
  --top $(1) --tile $(1) --propagation $(1) --constraints $(1)/sdc --standalone-sdc

handoff-flat-timing: handoff-sdc
	$(call handoff_flat_timing,$(HANDOFF_DIR)) --reports $(HANDOFF_DIR)/flat_timing \
	  --modes $(HANDOFF_MODES) --corners $(HANDOFF_CORNERS) --jobs 3 > $(HANDOFF_DIR)/flat_timing.txt 2>&1; \
	  status=$$?; cat $(HANDOFF_DIR)/flat_timing.txt; exit $$status

# ============================================================================
# Checks on bad inputs
# ============================================================================

# The top's functional SDC with the sign-off helper sourced after its first
# command, and with fabric_clk left out. The top's constraints with one port
# name that matches nothing, which write_sdc alone would drop. A delivered
# folder without the propagation partition's SS parasitics.
HANDOFF_SDC_BAD := $(DBC_BUILD)/checks/bad/handoff_sdc

handoff-sdc-bad: handoff-sdc-dbc_top
	rm -rf $(HANDOFF_SDC_BAD) && mkdir -p $(HANDOFF_SDC_BAD)/source $(HANDOFF_SDC_BAD)/clock
	sed '/^current_design/a source /opt/signoff/sdc.tcl' $(HANDOFF_DIR)/sdc/dbc_top.func.sdc \
	  > $(HANDOFF_SDC_BAD)/source/dbc_top.func.sdc
	grep -q '^source ' $(HANDOFF_SDC_BAD)/source/dbc_top.func.sdc
	$(call expect_failure,$(HANDOFF_SDC_BAD)/source.log,^HANDOFF CHECK FAIL: SDC: 2 faults,\
	  $(handoff_sdc) check $(HANDOFF_SDC_BAD)/source --expect dbc_top.func=$(call handoff_clocks,dbc_top,func))
	grep -v '^create_clock -name fabric_clk ' $(HANDOFF_DIR)/sdc/dbc_top.func.sdc \
	  > $(HANDOFF_SDC_BAD)/clock/dbc_top.func.sdc
	! grep -q '^create_clock -name fabric_clk ' $(HANDOFF_SDC_BAD)/clock/dbc_top.func.sdc
	$(call expect_failure,$(HANDOFF_SDC_BAD)/clock.log,^HANDOFF CHECK FAIL: SDC: 1 faults,\
	  $(handoff_sdc) check $(HANDOFF_SDC_BAD)/clock --expect dbc_top.func=$(call handoff_clocks,dbc_top,func))
	mkdir -p $(HANDOFF_SDC_BAD)/constraints
	cp $(DBC_ROOT)/constraints/dbc_top.* $(HANDOFF_SDC_BAD)/constraints
	sed -i 's/get_ports irq\]/get_ports interrupt_request]/' $(HANDOFF_SDC_BAD)/constraints/dbc_top.common.tcl
	grep -q interrupt_request $(HANDOFF_SDC_BAD)/constraints/dbc_top.common.tcl
	$(call expect_failure,$(HANDOFF_SDC_BAD)/unmatched.log,^HANDOFF CHECK FAIL: SDC of dbc_top: .*match nothing,\
	  $(handoff_sdc) write --level dbc_top --netlist $(HANDOFF_DIR)/netlist/dbc_top.v \
	  $(foreach corner,$(HANDOFF_CORNERS),--spef $(corner)=$(HANDOFF_DIR)/spef/dbc_top.$(corner).spef) \
	  $(HANDOFF_VIEWS) --modes func --constraints $(HANDOFF_SDC_BAD)/constraints \
	  --platform $(FLOW_HOME)/platforms/asap7 --sta $(STA_EXE) \
	  --output $(HANDOFF_SDC_BAD)/unmatched --reports $(HANDOFF_SDC_BAD)/unmatched_logs)
	mkdir -p $(HANDOFF_SDC_BAD)/missing/spef
	ln -s $(HANDOFF_DIR)/netlist $(HANDOFF_DIR)/sdc $(HANDOFF_SDC_BAD)/missing/
	for file in $(HANDOFF_DIR)/spef/*; do ln -s $$file $(HANDOFF_SDC_BAD)/missing/spef/; done
	rm $(HANDOFF_SDC_BAD)/missing/spef/dbc_propagation.SS.spef
	$(call expect_failure,$(HANDOFF_SDC_BAD)/missing.log,^FLAT TIMING ERROR: .*missing input,\
	  $(call handoff_flat_timing,$(HANDOFF_SDC_BAD)/missing) --reports $(HANDOFF_SDC_BAD)/missing_reports \
	  --modes func --corners SS)

# The top's GDS with one slice macro taken out of the tile, and with both
# partitions emptied, which the merge must then repair. A tile LEF without
# bist_done. The interface specification with bits 38 and 39 moved to
# session 2. The tile's chain description without chain 5.
handoff_bad = $(PYTHON_EXE) $(DBC_ROOT)/scripts/handoff_bad.py

handoff-bad: scan-chains-dbc_top handoff-sdc-bad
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
