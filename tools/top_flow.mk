TOP_KIT := $(FLOW_HOME)/platforms/ihp-sg13g2
TOP_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
TOP_SYNTH := gatesyn
TOP_PNR := /usr/local/bin/laypnr
TOP_TIMEOUT := 1800

# SYNTHESIS
# The partition stays a black box, timed by its slow view once that exists.
$(TOP_NETLIST): $(TOP_SOURCES) $(TOP_SDC) tools/top_synth.tcl $(TOP_VIEWS_IF_PLACED)
	mkdir -p $(@D)
	TOP_SYNTH_OUT=$(abspath $(@D)) PLATFORM_DIR=$(TOP_KIT) PARTITION_VIEWS=$(abspath $(TOP_VIEWS)) \
	  TOP_SYNTH_THREADS=$(TOP_THREADS) TOP_SYNTH_SOURCES="$(TOP_SOURCES)" TOP_SYNTH_SDC=$(TOP_SDC) \
	  timeout 900 $(TOP_SYNTH) tools/top_synth.tcl > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	grep -E '^(cells|registers|area|worst slack)' $(@D)/synth.log

# PARTITION VIEWS
# Each corner is written in a session of its own, from the partition's stage
# SDC without its driving cells, so that no view takes another corner's delays.
$(TOP_VIEW_FILES) &: $(PARTITION_DATABASE) flow/scripts/top_partition_views.tcl
	@test -n "$(PARTITION_DATABASE)" || { echo "no placed database under $(PARTITION_RESULTS)"; exit 1; }
	mkdir -p $(TOP_VIEWS)
	grep -v '^set_driving_cell' $(PARTITION_RESULTS)/2_floorplan.sdc > $(TOP_VIEWS)/hcm_partition.sdc
	echo "$(PARTITION_DATABASE)" > $(TOP_VIEWS)/source.txt
	for corner in slow typ fast; do \
	  TOP_CORNER=$$corner PLATFORM_DIR=$(TOP_KIT) SRAM_DIR=$(TOP_SRAM) PARTITION_VIEWS=$(abspath $(TOP_VIEWS)) \
	    PARTITION_DATABASE=$(abspath $(PARTITION_DATABASE)) \
	    timeout 900 $(TOP_PNR) -threads $(TOP_THREADS) -exit flow/scripts/top_partition_views.tcl \
	    > $(TOP_VIEWS)/$$corner.log 2>&1 || { tail -20 $(TOP_VIEWS)/$$corner.log; exit 1; }; \
	done

# PLACEMENT
TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(TOP_CONFIG)) \
  TOP_BUILD=$(abspath $(TOP_BUILD)) TOP_NETLIST=$(abspath $(TOP_NETLIST)) PARTITION_VIEWS=$(abspath $(TOP_VIEWS)) \
  WORK_HOME=$(abspath $(TOP_BUILD)) RESULTS_DIR=$(abspath $(TOP_RESULTS)) LOG_DIR=$(abspath $(TOP_BUILD))/logs \
  REPORTS_DIR=$(abspath $(TOP_BUILD))/reports OBJECTS_DIR=$(abspath $(TOP_BUILD))/objects \
  OPENROAD_EXE=$(TOP_PNR) NUM_CORES=$(TOP_THREADS) \
  -o $(abspath $(TOP_RESULTS))/1_2_yosys.v -o $(abspath $(TOP_RESULTS))/1_2_yosys.sdc

TOP_ORFS_STEPS := do-1_synth do-2_1_floorplan do-2_2_floorplan_macro do-2_3_floorplan_tapcell \
  do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(TOP_PLACED): $(TOP_NETLIST) $(TOP_VIEW_FILES) $(TOP_SDC) $(TOP_CONFIG) $(TOP_FLOW_SCRIPTS)
	rm -rf $(TOP_RESULTS) $(TOP_BUILD)/logs $(TOP_BUILD)/reports $(TOP_BUILD)/objects
	mkdir -p $(TOP_RESULTS)
	cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_NETLIST) $(TOP_RESULTS)/1_synth.v
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	timeout $(TOP_TIMEOUT) $(TOP_ORFS) $(TOP_ORFS_STEPS) > $(TOP_BUILD)/place.log 2>&1 || { tail -30 $(TOP_BUILD)/place.log; exit 1; }
	for stage in $(TOP_STAGES); do \
	  TOP_DATABASE=$(TOP_RESULTS)/$$stage.odb TOP_DEF=$(TOP_RESULTS)/$$stage.def \
	    timeout 600 $(TOP_PNR) -exit flow/scripts/top_def.tcl > $(TOP_BUILD)/logs/$$stage.def.log 2>&1 || exit 1; \
	done

$(TOP_BUILD)/reports/place_timing.txt: $(TOP_PLACED)
	for corner in slow fast; do \
	  TOP_CORNER=$$corner PLATFORM_DIR=$(TOP_KIT) PARTITION_VIEWS=$(abspath $(TOP_VIEWS)) \
	    TOP_DATABASE=$(TOP_RESULTS)/3_3_place_gp.odb TOP_TIMING_SDC=$(TOP_SDC) \
	    timeout 600 $(TOP_PNR) -threads $(TOP_THREADS) -exit flow/scripts/top_timing.tcl || exit 1; \
	done > $@ 2> $(TOP_BUILD)/logs/place_timing.log
	grep -E '^(corner|worst slack|tns|Design area)' $@

$(TOP_BUILD)/reports/place_check.txt: $(TOP_PLACED) flow/scripts/top_check_place.tcl
	TOP_DATABASE=$(TOP_RESULTS)/3_3_place_gp.odb timeout 600 $(TOP_PNR) -exit flow/scripts/top_check_place.tcl \
	  > $@.log 2>&1 || { grep -E '^(cells|scan chain)' $@.log; exit 1; }
	grep -E '^(cells|scan chain)' $@.log | tee $@

# ROUTING
# Each stage is a file target of its own, so a change restarts the flow from
# the stage that it touches. The partition's views and GDS are named by their
# absolute paths, so that make takes their dates but never runs the
# partition's own rules for them from here.
TOP_ROUTE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(TOP_ROUTE_CONFIG)) \
  TOP_BUILD=$(abspath $(TOP_BUILD)) TOP_NETLIST=$(abspath $(TOP_NETLIST)) PARTITION_VIEWS=$(abspath $(TOP_ROUTE_VIEWS)) \
  PARTITION_GDS=$(abspath $(PARTITION_GDS)) \
  WORK_HOME=$(abspath $(TOP_BUILD)) RESULTS_DIR=$(abspath $(TOP_RESULTS)) LOG_DIR=$(abspath $(TOP_BUILD))/logs \
  REPORTS_DIR=$(abspath $(TOP_BUILD))/reports OBJECTS_DIR=$(abspath $(TOP_BUILD))/objects \
  OPENROAD_EXE=$(TOP_PNR) NUM_CORES=$(TOP_THREADS) \
  -o $(abspath $(TOP_RESULTS))/1_2_yosys.v -o $(abspath $(TOP_RESULTS))/1_2_yosys.sdc

# $(call top-stage,TARGETS,LOG)
define top-stage
timeout $(TOP_TIMEOUT) $(TOP_ROUTE_ORFS) $(1) > $(TOP_BUILD)/logs/$(2) 2>&1 || { tail -30 $(TOP_BUILD)/logs/$(2); exit 1; }
endef

$(TOP_RESULTS)/3_place.odb: $(TOP_PLACED) $(TOP_ROUTE_CONFIG)
	$(call top-stage,do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc,route_3_place.log)

$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb $(abspath $(TOP_ROUTE_VIEW_FILES)) $(TOP_SDC) $(TOP_ROUTE_CONFIG) \
  flow/scripts/top_clock_trunk.tcl flow/scripts/top_cts.tcl flow/scripts/top_clock_views.tcl flow/scripts/top_budgets.tcl tools/top_hold_repair.tcl
	$(call top-stage,do-4_1_cts do-4_cts,route_4_cts.log)
	grep -E "^clock trunk|^clock balance|u_partition[0-9]: top" $(TOP_BUILD)/logs/4_1_cts.log

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb flow/scripts/top_route.tcl flow/scripts/top_layers.tcl \
  flow/scripts/top_port_hold.tcl tools/top_trunk_routing.tcl tools/top_hold_repair.tcl
	$(call top-stage,do-5_1_grt,route_5_1_grt.log)
	grep -E "^partition diodes|GRT-0096|^Total|ANT-0002" $(TOP_BUILD)/logs/5_1_grt.log | tail -6

$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_1_grt.odb tools/top_route_repair.tcl flow/scripts/top_hold_shares.tcl \
  flow/scripts/top_clock_views.tcl
	$(call top-stage,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,route_5_route.log)
	grep -E "Number of violations|DRT-0199" $(TOP_BUILD)/logs/5_2_route.log | tail -3

$(TOP_FINAL) &: $(TOP_RESULTS)/5_route.odb
	$(call top-stage,do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report,route_6_report.log)

# The merge needs the partition's own GDS.
$(TOP_RESULTS)/6_final.gds: $(TOP_FINAL) $(abspath $(PARTITION_GDS))
	$(call top-stage,do-gds,route_6_gds.log)

# FLAT TIMING
# $(call flat-timing-run,MODE,CORNER,SDC,REPORT)
define flat-timing-run
( top_spef=$(TOP_SIGNOFF)/parasitics/$(FLAT_CORNER_$(2)).spef; test -f $$top_spef || top_spef=$(TOP_RESULTS)/6_final_$(2).spef; \
  partition_spef=$(PARTITION_SIGNOFF)/parasitics/$(FLAT_CORNER_$(2)).spef; \
  test -f $$partition_spef || partition_spef=$(BUILD)/hcm_partition/results/6_final_$(2).spef; \
  FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_SDC=$(3) PLATFORM_DIR=$(TOP_KIT) SRAM_DIR=$(TOP_SRAM) \
  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) \
  FLAT_TOP_SPEF=$$top_spef FLAT_PARTITION_SPEF=$$partition_spef \
  timeout 900 $(TOP_PNR) -threads $(TOP_THREADS) -exit scripts/flat_timing.tcl > $(4) 2>&1 )
endef

$(FLAT_REPORTS)/summary.txt: $(TOP_FINAL) scripts/flat_timing.tcl
	mkdir -p $(FLAT_REPORTS)
	@status=0; \
	$(foreach mode,func shift,$(foreach corner,slow fast,\
	  $(call flat-timing-run,$(mode),$(corner),constraints/hcm_top.$(mode).sdc,$(FLAT_REPORTS)/$(mode)_$(corner).txt) || status=1; )) \
	grep -E "^FLAT TIMING|^boundary" $(FLAT_REPORTS)/*_*.txt > $@.part; cat $@.part; test $$status -eq 0 && mv $@.part $@

# LEVEL FIGURES
$(LEVEL_REPORTS)/figures.txt: $(TOP_RESULTS)/6_final.odb $(PARTITION_FINAL_DB) scripts/level_figures.tcl
	mkdir -p $(@D)
	for level in partition top; do \
	  LEVEL=$$level LEVEL_DB=$(BUILD)/hcm_$$level/results/6_final.odb \
	    timeout 600 $(TOP_PNR) -exit scripts/level_figures.tcl > $(@D)/$$level.log 2>&1 \
	    || { grep "FAIL" $(@D)/$$level.log; exit 1; }; \
	done
	grep -hvE '^(\[|generated-by|read )' $(@D)/partition.log $(@D)/top.log | tee $@

# TOP VIEWS FOR HAND-OFF
# As for the partition: each corner in a session of its own, from the
# function SDC without its driving cells, on the SPEF of its own corner (the
# final report's, by OpenRCX) and the nominal one at typ.
TOP_VIEW_WORK := $(TOP_HANDOFF_VIEWS)/work
TOP_VIEW_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(TOP_ROUTE_CONFIG)) \
  TOP_BUILD=$(abspath $(TOP_BUILD)) TOP_NETLIST=$(abspath $(TOP_NETLIST)) PARTITION_VIEWS=$(abspath $(TOP_ROUTE_VIEWS)) \
  PARTITION_GDS=$(abspath $(PARTITION_GDS)) \
  WORK_HOME=$(abspath $(TOP_VIEW_WORK)) RESULTS_DIR=$(abspath $(TOP_VIEW_WORK))/results \
  LOG_DIR=$(abspath $(TOP_VIEW_WORK))/logs REPORTS_DIR=$(abspath $(TOP_VIEW_WORK))/reports \
  OBJECTS_DIR=$(abspath $(TOP_VIEW_WORK))/objects OPENROAD_EXE=$(TOP_PNR) NUM_CORES=$(TOP_THREADS)

$(TOP_HANDOFF_VIEW_FILES) &: $(TOP_FINAL) $(TOP_SDC)
	rm -rf $(TOP_VIEW_WORK) && mkdir -p $(TOP_VIEW_WORK)/results
	cp $(TOP_RESULTS)/6_final.odb $(TOP_VIEW_WORK)/results/
	grep -v "^set_driving_cell" $(TOP_SDC) > $(TOP_VIEW_WORK)/results/6_final.sdc
	for corner in slow typ fast; do \
	  spef=$(TOP_RESULTS)/6_final_$$corner.spef; test $$corner = typ && spef=$(TOP_RESULTS)/6_final.spef; \
	  cp $$spef $(TOP_VIEW_WORK)/results/6_final.spef; \
	  timeout 1800 $(TOP_VIEW_ORFS) CORNERS=$$corner do-generate_abstract > $(TOP_VIEW_WORK)/$$corner.log 2>&1 \
	    || { tail -20 $(TOP_VIEW_WORK)/$$corner.log; exit 1; }; \
	  cp $(TOP_VIEW_WORK)/results/hcm_top_$$corner.lib $(TOP_HANDOFF_VIEWS)/; \
	done
	cp $(TOP_VIEW_WORK)/results/hcm_top.lef $(TOP_HANDOFF_VIEWS)/

# PIN ORDER
# The layout databases open only in the layout tool that wrote them.
# $(call pin-order,DATABASE,EDGES,FILE)
define pin-order
PIN_DATABASE=$(1) PIN_EDGES="$(2)" PIN_ORDER=$(3) timeout 300 $(TOP_PNR) -exit scripts/pin_order.tcl > $(3).log 2>&1 \
  || { grep FAIL $(3).log; exit 1; }
grep "^PIN ORDER" $(3).log
endef

# $(call edge-margin,DATABASE,REPORT)
define edge-margin
EDGE_DATABASE=$(1) EDGE_REPORT=$(2) timeout 300 $(TOP_PNR) -exit scripts/edge_margin.tcl > $(2).log 2>&1 \
  || { grep FAIL $(2).log; tail -3 $(2).log; exit 1; }
grep "^EDGE MARGIN" $(2).log
endef
