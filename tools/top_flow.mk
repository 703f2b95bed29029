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
