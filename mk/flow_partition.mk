# PARTITION
PART_BUILD ?= $(BUILD)/hcm_partition
PART_RESULTS := $(PART_BUILD)/results
PART_REPORTS := $(PART_BUILD)/reports
PART_CONFIG := flow/hcm_partition/config.mk
PART_SOURCES := rtl/hcm_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/partition/*.sv))
PART_SDC := constraints/hcm_partition.func.sdc
PART_NETLIST := $(PART_BUILD)/synth/hcm_partition.v

# Stages kept as DEF, for the checks and the open tools
PART_STAGES := 2_1_floorplan 2_floorplan 3_1_place_gp_skip_io 3_3_place_gp 3_4_place_resized 3_place
PART_DEFS := $(foreach stage,$(PART_STAGES),$(PART_RESULTS)/$(stage).def)

.PHONY: synth-partition place-partition check-floorplan-partition check-floorplan-partition-bad eqcheck-partition

# SYNTHESIS
synth-partition: $(PART_NETLIST)

$(PART_NETLIST): $(PART_SOURCES) $(PART_SDC) $(SYNTHESIS_SCRIPT)
	$(call synthesize,hcm_partition,$(PART_SOURCES),$(PART_SDC),$(PART_BUILD)/synth)

$(PART_RESULTS)/1_synth.odb: $(PART_NETLIST) $(PART_SDC)
	$(call flow-load-netlist,$(PART_CONFIG),$(PART_BUILD),$(PART_NETLIST),$(PART_SDC))

# PLACEMENT
# The stock flow tracks its own stage inputs, and the configuration adds the
# hooks, so each call restarts from the first stage whose inputs changed. The
# place stage ends with the legalized global placement, 3_place.
place-partition: $(PART_RESULTS)/1_synth.odb
	$(call flow-stages,$(PART_CONFIG),$(PART_BUILD),$(abspath $(PART_RESULTS))/3_place.odb)
	$(MAKE) --no-print-directory $(PART_DEFS)
	for stage in 3_global_place 3_resizer 3_detailed_place; do \
	  echo "$$stage: $$(grep -E '^(wns|tns) max' $(PART_REPORTS)/$$stage.rpt | tr '\n' ' ')"; \
	done | tee $(PART_REPORTS)/place_summary.txt

$(PART_RESULTS)/%.def: $(PART_RESULTS)/%.odb
	$(call flow-def,$<,$@)

# FLOORPLAN CHECK
PART_LEFS = $(KIT_DIR)/lef/sg13g2_tech.lef $(KIT_DIR)/lef/sg13g2_stdcell.lef \
  $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
PART_LAYERS = $(foreach side,MIN MAX,$(side)_ROUTING_LAYER=$(shell sed -n 's/^export $(side)_ROUTING_LAYER *= *//p' $(PART_CONFIG)))
PART_CHECK = LEF_FILES="$(PART_LEFS)" $(PART_LAYERS) openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
PART_BAD := $(PART_BUILD)/check_bad

check-floorplan-partition: $(PART_RESULTS)/2_floorplan.def $(PART_RESULTS)/3_place.def
	FLOORPLAN_DEF=$(PART_RESULTS)/2_floorplan.def PLACED_DEF=$(PART_RESULTS)/3_place.def $(PART_CHECK) \
	  > $(PART_REPORTS)/check_floorplan.log 2>&1; status=$$?; \
	  grep -E "^(PASS|FAIL|check_floorplan)" $(PART_REPORTS)/check_floorplan.log; exit $$status

# The placed DEF with the table turned by 180 degrees must fail on that macro
# and on nothing else.
check-floorplan-partition-bad: $(PART_RESULTS)/2_floorplan.def $(PART_RESULTS)/3_place.def
	mkdir -p $(PART_BAD)
	sed -f tests/cases/rotated_table/mutate.sed $(PART_RESULTS)/3_place.def > $(PART_BAD)/rotated_table.def
	FLOORPLAN_DEF=$(PART_RESULTS)/2_floorplan.def PLACED_DEF=$(PART_BAD)/rotated_table.def $(PART_CHECK) \
	  > $(PART_BAD)/rotated_table.log 2>&1; test $$? -ne 0
	grep "^FAIL" $(PART_BAD)/rotated_table.log | tee $(PART_BAD)/rotated_table.fails
	diff tests/cases/rotated_table/expected_fails.txt $(PART_BAD)/rotated_table.fails

# EQUIVALENCE
eqcheck-partition: $(PART_RESULTS)/3_place.odb $(PART_NETLIST)
	$(call equivalence,hcm_partition,$(PART_SOURCES),$(PART_RESULTS)/3_place.odb,$(PART_BUILD)/synth/stages,$(PART_BUILD)/equivalence,$(EQUIVALENCE_JOBS)/hcm_partition.yaml,scan_out)
