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

.PHONY: synth-partition place-partition check-floorplan-partition check-floorplan-partition-bad equivalence-partition
.PHONY: route-partition views-partition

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

check-floorplan-partition: $(PART_REPORTS)/check_floorplan.log
	grep -E "^(PASS|FAIL|check_floorplan)" $<

# The scan shift simulation reads the chain lengths from this log, so it is
# kept only when every check passes.
$(PART_REPORTS)/check_floorplan.log: $(PART_RESULTS)/2_floorplan.def $(PART_RESULTS)/3_place.def scripts/check_floorplan.tcl
	FLOORPLAN_DEF=$(PART_RESULTS)/2_floorplan.def PLACED_DEF=$(PART_RESULTS)/3_place.def $(PART_CHECK) \
	  > $@.part 2>&1 || { grep -E "^(PASS|FAIL|check_floorplan)" $@.part; exit 1; }
	mv $@.part $@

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
equivalence-partition: $(PART_RESULTS)/3_place.odb $(PART_NETLIST)
	$(call equivalence,hcm_partition,$(PART_SOURCES),$(PART_RESULTS)/3_place.odb,$(PART_BUILD)/synth/stages,$(PART_BUILD)/equivalence,$(EQUIVALENCE_JOBS)/hcm_partition.yaml,scan_out)

# CLOCK TREE AND ROUTING
# Each stage is remade only when its inputs change. The placement results come
# from place-partition, which leaves 3_place untouched when nothing of it
# changed.
PART_ROUTE_CONFIG := flow/hcm_partition/route.mk
PART_FINAL := $(foreach ext,odb def v spef gds,$(PART_RESULTS)/6_final.$(ext))

route-partition: place-partition
	$(MAKE) --no-print-directory $(PART_FINAL)
	$(call route-summary,$(PART_BUILD)) | tee $(PART_REPORTS)/route_summary.txt

$(PART_RESULTS)/3_place.sdc: $(PART_RESULTS)/2_floorplan.sdc
	cp $< $@

$(PART_RESULTS)/4_cts.odb: $(PART_RESULTS)/3_place.odb $(PART_RESULTS)/3_place.sdc $(PART_ROUTE_CONFIG) \
  flow/scripts/partition_cts.tcl $(PART_SDC)
	$(call flow-stages,$(PART_ROUTE_CONFIG),$(PART_BUILD),do-cts)

$(PART_RESULTS)/5_1_grt.odb: $(PART_RESULTS)/4_cts.odb flow/scripts/partition_route.tcl flow/scripts/partition_layers.tcl
	$(call flow-stages,$(PART_ROUTE_CONFIG),$(PART_BUILD),do-5_1_grt)

$(PART_RESULTS)/5_route.odb: $(PART_RESULTS)/5_1_grt.odb
	$(call flow-stages,$(PART_ROUTE_CONFIG),$(PART_BUILD),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

$(PART_RESULTS)/6_final.odb: $(PART_RESULTS)/5_route.odb flow/scripts/final_corners.tcl flow/scripts/port_delays.tcl \
  flow/scripts/openrcx_extract.tcl $(RCX_CORNER_RULES)
	$(call flow-stages,$(PART_ROUTE_CONFIG),$(PART_BUILD),do-finish)

# The final report leaves a SPEF for each corner beside the nominal one.
PART_CORNER_SPEFS := $(PART_RESULTS)/6_final_slow.spef $(PART_RESULTS)/6_final_fast.spef

$(PART_RESULTS)/6_final.def $(PART_RESULTS)/6_final.v $(PART_RESULTS)/6_final.spef $(PART_CORNER_SPEFS): $(PART_RESULTS)/6_final.odb ;

$(PART_RESULTS)/6_final.gds: $(PART_RESULTS)/6_final.def
	$(call flow-stages,$(PART_ROUTE_CONFIG),$(PART_BUILD),do-gds)

# VIEWS
# Each corner is written in a session of its own, from the final database and
# a copy of the SDC without its driving cells. With several corners loaded the
# fast view takes the slow clock-to-output, and a driving cell on the clock
# port would be counted into every arc. The antenna data of every pin in the
# abstract is then written afresh from the final DEF, so that the top's checks
# see the same figures whichever tool wrote the abstract. Each session reads
# the SPEF of its own corner, the nominal one at typ.
PART_VIEWS := $(PART_BUILD)/views
PART_VIEW_WORK := $(PART_VIEWS)/work
PART_VIEW_FILES := $(PART_VIEWS)/hcm_partition.lef $(foreach corner,slow typ fast,$(PART_VIEWS)/hcm_partition_$(corner).lib)

views-partition: $(PART_VIEW_FILES)

$(PART_VIEW_FILES) &: $(PART_RESULTS)/6_final.odb $(PART_RESULTS)/6_final.def $(PART_RESULTS)/6_final.spef \
  $(PART_CORNER_SPEFS) $(PART_SDC) scripts/abstract_antennas.tcl flow/scripts/antennas.tcl
	rm -rf $(PART_VIEW_WORK) && mkdir -p $(PART_VIEW_WORK)/results
	cp $(PART_RESULTS)/6_final.odb $(PART_VIEW_WORK)/results/
	grep -v "^set_driving_cell" $(PART_SDC) > $(PART_VIEW_WORK)/results/6_final.sdc
	for corner in slow typ fast; do \
	  spef=$(PART_RESULTS)/6_final_$$corner.spef; test $$corner = typ && spef=$(PART_RESULTS)/6_final.spef; \
	  cp $$spef $(PART_VIEW_WORK)/results/6_final.spef; \
	  $(call flow-stages,$(PART_ROUTE_CONFIG),$(PART_VIEW_WORK),CORNERS=$$corner do-generate_abstract) > $(PART_VIEW_WORK)/$$corner.log 2>&1 \
	    || { tail -20 $(PART_VIEW_WORK)/$$corner.log; exit 1; }; \
	  cp $(PART_VIEW_WORK)/results/hcm_partition_$$corner.lib $(PART_VIEWS)/; \
	done
	LEF_FILES="$(PART_LEFS)" FINAL_DEF=$(PART_RESULTS)/6_final.def ABSTRACT_LEF=$(PART_VIEW_WORK)/results/hcm_partition.lef \
	  ABSTRACT_OUT=$(PART_VIEWS)/hcm_partition.lef timeout 600 openroad -no_init -no_splash -exit scripts/abstract_antennas.tcl \
	  > $(PART_VIEW_WORK)/antennas.log 2>&1 || { tail -5 $(PART_VIEW_WORK)/antennas.log; exit 1; }
	! grep -E "^\[(WARNING|ERROR)" $(PART_VIEW_WORK)/antennas.log
	grep -E "^abstract antennas" $(PART_VIEW_WORK)/antennas.log
