# TOP LEVEL
TOP_BUILD := $(BUILD)/hcm_top
TOP_RESULTS := $(TOP_BUILD)/results
TOP_CONFIG := flow/hcm_top/config.mk
TOP_SOURCES := rtl/hcm_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/top/*.sv)) \
  rtl/partition/hcm_partition.sv
TOP_SDC := constraints/hcm_top.func.sdc
TOP_NETLIST := $(TOP_BUILD)/synth/hcm_top.v
TOP_ROUTE_SCRIPTS := flow/scripts/top_clock_trunk.tcl flow/scripts/top_cts.tcl flow/scripts/top_budgets.tcl \
  flow/scripts/top_port_hold.tcl flow/scripts/top_hold_shares.tcl flow/scripts/top_clock_views.tcl flow/scripts/top_route.tcl \
  flow/scripts/top_trunk_rule.tcl
TOP_FLOW_SCRIPTS := $(filter-out $(TOP_ROUTE_SCRIPTS),$(sort $(wildcard flow/scripts/top_*.tcl))) \
  flow/scripts/partition_tracks.tcl flow/scripts/scan_swap.tcl flow/scripts/corner_rc.tcl tools/top_place_repair.tcl \
  pins/hcm_top_north.csv pins/hcm_top_south.csv pins/hcm_top_west.csv
TOP_THREADS := 4

# PARTITION VIEWS
# Until the partition is routed, its views come from the latest placement
# database of its own flow.
PARTITION_RESULTS := $(BUILD)/hcm_partition/results
PARTITION_DATABASE := $(firstword $(wildcard $(addprefix $(PARTITION_RESULTS)/, \
  3_place.odb 3_5_place_dp.odb 3_4_place_resized.odb 3_3_place_gp.odb 3_2_place_iop.odb)))
TOP_VIEWS := $(TOP_BUILD)/partition_views
TOP_VIEW_FILES := $(TOP_VIEWS)/hcm_partition.lef \
  $(foreach corner,slow typ fast,$(TOP_VIEWS)/hcm_partition_$(corner).lib)

# STAGES KEPT AS DEF
TOP_STAGES := 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn \
  3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp
TOP_PLACED := $(TOP_RESULTS)/3_3_place_gp.def

# Synthesis and the early check read the views wherever the partition has
# been placed, and go without them before.
TOP_VIEWS_IF_PLACED := $(if $(PARTITION_DATABASE)$(wildcard $(TOP_VIEW_FILES)),$(TOP_VIEW_FILES))

# ROUTING
# The stages from the clock tree on read the partition's routed views once
# they exist, and the placement views before. Both abstracts have the same
# outline, pins and obstructions, so the placed top stays valid.
TOP_ROUTE_CONFIG := flow/hcm_top/route.mk
PARTITION_ROUTED_VIEWS := $(BUILD)/hcm_partition/views
TOP_ROUTE_VIEWS := $(if $(wildcard $(PARTITION_ROUTED_VIEWS)/hcm_partition.lef),$(PARTITION_ROUTED_VIEWS),$(TOP_VIEWS))
TOP_ROUTE_VIEW_FILES := $(TOP_ROUTE_VIEWS)/hcm_partition.lef \
  $(foreach corner,slow typ fast,$(TOP_ROUTE_VIEWS)/hcm_partition_$(corner).lib)
PARTITION_GDS := $(BUILD)/hcm_partition/results/6_final.gds
TOP_FINAL := $(addprefix $(TOP_RESULTS)/6_final.,odb def v)

# FLAT TIMING
# Each level's netlist and parasitics come from its own sign-off run, and the
# flow's final ones stand in where that run has not been made.
PARTITION_SIGNOFF := $(BUILD)/signoff/hcm_partition
TOP_SIGNOFF := $(BUILD)/signoff/hcm_top
FLAT_TOP_NETLIST = $(firstword $(wildcard $(TOP_SIGNOFF)/layout/final.v) $(TOP_RESULTS)/6_final.v)
FLAT_PARTITION_NETLIST = $(firstword $(wildcard $(PARTITION_SIGNOFF)/layout/final.v) $(BUILD)/hcm_partition/results/6_final.v)
FLAT_REPORTS := $(TOP_BUILD)/flat_timing
FLAT_CORNER_slow := slow_1p08V_125C
FLAT_CORNER_fast := fast_1p32V_m40C

# LEVEL FIGURES
# Utilization of each level, channel widths and band heights, from the routed
# databases of both levels.
LEVEL_REPORTS := $(TOP_BUILD)/levels
PARTITION_FINAL_DB := $(BUILD)/hcm_partition/results/6_final.odb

# HAND-OFF VIEWS
HANDOFF := $(BUILD)/handoff
TOP_HANDOFF_VIEWS := $(TOP_BUILD)/views
TOP_HANDOFF_VIEW_FILES := $(TOP_HANDOFF_VIEWS)/hcm_top.lef \
  $(foreach corner,slow typ fast,$(TOP_HANDOFF_VIEWS)/hcm_top_$(corner).lib)

# CLOCK BREAKDOWN
# Hold buffers and near-critical setup paths of the routed top by path group,
# with what the launch and capture clocks do on each. The sessions read
# sign-off's own database and parasitics, because the router's timer sets the
# port budgets about 0.4 ns away from sign-off's on the hit_c_ready path.
BREAKDOWN_DB = $(TOP_SIGNOFF)/layout/final.odb
BREAKDOWN_SPEF_DIR = $(TOP_SIGNOFF)/parasitics
BREAKDOWN_VIEWS = $(BUILD)/hcm_partition/views
BREAKDOWN_KIT_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
BREAKDOWN_OUT = $(TOP_BUILD)/breakdown
BREAKDOWN_SESSIONS := func_slow func_fast shift_slow shift_fast

# EARLY SIGN-OFF
TOP_EARLY_INPUT = $(if $(wildcard $(TOP_PLACED)),$(TOP_PLACED),$(TOP_NETLIST))

-include tools/top_flow.mk

# The routing hook sources the diode procedures too.
$(TOP_RESULTS)/5_1_grt.odb: flow/scripts/antennas.tcl

# The routed repair and the final report extract each corner with its own
# rules, and the placement views take the corners' estimates.
$(TOP_RESULTS)/5_route.odb: $(RCX_CORNER_RULES) flow/scripts/top_trunk_rule.tcl
$(TOP_FINAL): flow/scripts/final_corners.tcl flow/scripts/port_delays.tcl flow/scripts/openrcx_extract.tcl $(RCX_CORNER_RULES)

# The global-route repair moves the minimum port delays.
$(TOP_RESULTS)/5_1_grt.odb: flow/scripts/top_port_hold.tcl
$(TOP_VIEW_FILES): flow/scripts/corner_rc.tcl

.PHONY: synth-top partition-views place-top early-top route-top flat-timing flat-timing-bad level-figures \
  final-report-ports-bad \
  clock-breakdown

synth-top: $(TOP_NETLIST)

partition-views: $(TOP_VIEW_FILES)

place-top: $(TOP_PLACED) $(TOP_BUILD)/reports/place_timing.txt $(TOP_BUILD)/reports/place_check.txt \
  $(TOP_BUILD)/reports/place.png

route-top: $(TOP_FINAL) $(TOP_RESULTS)/6_final.gds

flat-timing: $(FLAT_REPORTS)/summary.txt

level-figures: $(LEVEL_REPORTS)/figures.txt

# One session for each mode and corner, then the report from their facts.
clock-breakdown: scripts/clock_breakdown.tcl constraints/hcm_top.func.sdc constraints/hcm_top.shift.sdc
	mkdir -p $(BREAKDOWN_OUT)
	for session in $(BREAKDOWN_SESSIONS); do \
	  BREAKDOWN_STEP=session BREAKDOWN_MODE=$${session%_*} BREAKDOWN_CORNER=$${session#*_} \
	    BREAKDOWN_DB=$(abspath $(BREAKDOWN_DB)) BREAKDOWN_SPEF_DIR=$(abspath $(BREAKDOWN_SPEF_DIR)) \
	    BREAKDOWN_VIEWS=$(abspath $(BREAKDOWN_VIEWS)) BREAKDOWN_KIT_LIB=$(BREAKDOWN_KIT_LIB) \
	    BREAKDOWN_SDC_DIR=constraints BREAKDOWN_OUT=$(abspath $(BREAKDOWN_OUT)) \
	    timeout 900 openroad -no_splash -threads $(TOP_THREADS) -exit scripts/clock_breakdown.tcl \
	    > $(BREAKDOWN_OUT)/$$session.log 2>&1 || { grep -E "FAIL|Error" $(BREAKDOWN_OUT)/$$session.log; exit 1; }; \
	done
	BREAKDOWN_STEP=report BREAKDOWN_OUT=$(abspath $(BREAKDOWN_OUT)) \
	  timeout 300 openroad -no_splash -exit scripts/clock_breakdown.tcl > $(BREAKDOWN_OUT)/report.log 2>&1 \
	  || { grep -E "FAIL|Error" $(BREAKDOWN_OUT)/report.log; exit 1; }
	grep -h "^CLOCK BREAKDOWN" $(foreach session,$(BREAKDOWN_SESSIONS) report,$(BREAKDOWN_OUT)/$(session).log)

# The fast corner passes in function mode, and must fail once the clock in
# the top's SDC is cut to 7 ns. The slow corner must fail once the SRAM
# clock-pin slew limit is cut to 10 ps.
flat-timing-bad: $(TOP_FINAL)
	mkdir -p $(FLAT_REPORTS)/bad
	sed 's/-period 8.51/-period 7.0/' constraints/hcm_top.func.sdc > $(FLAT_REPORTS)/bad/hcm_top.func.sdc
	! $(call flat-timing-run,func,fast,$(FLAT_REPORTS)/bad/hcm_top.func.sdc,$(FLAT_REPORTS)/bad/func_fast.txt)
	grep -E "^worst slack max|^FLAT TIMING" $(FLAT_REPORTS)/bad/func_fast.txt
	export FLAT_SRAM_SLEW_LIMIT=0.01; ! $(call flat-timing-run,func,slow,constraints/hcm_top.func.sdc,$(FLAT_REPORTS)/bad/slew_slow.txt)
	grep -E "SRAM clock pin slew.*MISS|^FLAT TIMING" $(FLAT_REPORTS)/bad/slew_slow.txt

# PORT DELAY READER OF THE FINAL REPORT
# The final report of each level sets every port delay again from the lines
# that the flow wrote (flow/scripts/port_delays.tcl). It must read all three
# of a well-formed file, and stop with its own message on a line without a
# reference pin and on a file without any port delay.
$(TOP_BUILD)/port_delays/%.log: tests/cases/port_delays/%.sdc scripts/port_delays_probe.tcl flow/scripts/port_delays.tcl
	mkdir -p $(@D)
	PORT_DELAY_SDC=$< timeout 60 openroad -no_init -no_splash -exit scripts/port_delays_probe.tcl > $@.part 2>&1; echo "exit $$?" >> $@.part
	mv $@.part $@

final-report-ports-bad: $(addprefix $(TOP_BUILD)/port_delays/,read.log unread.log empty.log)
	grep -x "PORT DELAYS READ: 3 from tests/cases/port_delays/read.sdc" $(TOP_BUILD)/port_delays/read.log
	grep -x "exit 0" $(TOP_BUILD)/port_delays/read.log
	grep "^\[ERROR FLW-0987\] unread port delay" $(TOP_BUILD)/port_delays/unread.log
	grep -x "exit 1" $(TOP_BUILD)/port_delays/unread.log
	grep "^\[ERROR FLW-0986\] no port delay" $(TOP_BUILD)/port_delays/empty.log
	grep -x "exit 1" $(TOP_BUILD)/port_delays/empty.log

early-top: $(TOP_NETLIST) $(TOP_VIEWS_IF_PLACED)
	signoff run signoff/hcm_top.toml --early $(TOP_EARLY_INPUT) --out build/signoff_early/hcm_top

# PICTURES
$(TOP_BUILD)/reports/%.png: $(TOP_RESULTS)/3_3_place_gp.def flow/scripts/top_image.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	  ADDITIONAL_LEFS=$(abspath $(TOP_VIEWS))/hcm_partition.lef TOP_IMAGE_DEF=$< TOP_IMAGE_LAYERS="" \
	  TOP_IMAGE_RESOLUTION=3.0 TOP_IMAGE_PNG=$(abspath $@) \
	  timeout 300 openroad -exit -no_splash flow/scripts/top_image.tcl > $(TOP_BUILD)/logs/$*.png.log 2>&1
