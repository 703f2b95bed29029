# TOP LEVEL
TOP_BUILD := $(BUILD)/hcm_top
TOP_RESULTS := $(TOP_BUILD)/results
TOP_CONFIG := flow/hcm_top/config.mk
TOP_SOURCES := rtl/hcm_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/top/*.sv)) \
  rtl/partition/hcm_partition.sv
TOP_SDC := constraints/hcm_top.func.sdc
TOP_NETLIST := $(TOP_BUILD)/synth/hcm_top.v
TOP_FLOW_SCRIPTS := $(sort $(wildcard flow/scripts/top_*.tcl)) flow/scripts/partition_tracks.tcl \
  flow/scripts/scan_swap.tcl tools/top_place_repair.tcl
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

# EARLY SIGN-OFF
TOP_EARLY_INPUT = $(if $(wildcard $(TOP_PLACED)),$(TOP_PLACED),$(TOP_NETLIST))

-include tools/top_flow.mk

.PHONY: synth-top partition-views place-top early-top

synth-top: $(TOP_NETLIST)

partition-views: $(TOP_VIEW_FILES)

place-top: $(TOP_PLACED) $(TOP_BUILD)/reports/place_timing.txt $(TOP_BUILD)/reports/place_check.txt \
  $(TOP_BUILD)/reports/place.png

early-top: $(TOP_NETLIST) $(TOP_VIEWS_IF_PLACED)
	signoff run signoff/hcm_top.toml --early $(TOP_EARLY_INPUT) --out build/signoff_early/hcm_top

# PICTURES
$(TOP_BUILD)/reports/%.png: $(TOP_RESULTS)/3_3_place_gp.def flow/scripts/top_image.tcl
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	  ADDITIONAL_LEFS=$(abspath $(TOP_VIEWS))/hcm_partition.lef TOP_IMAGE_DEF=$< TOP_IMAGE_LAYERS="" \
	  TOP_IMAGE_RESOLUTION=3.0 TOP_IMAGE_PNG=$(abspath $@) \
	  timeout 300 openroad -exit -no_splash flow/scripts/top_image.tcl > $(TOP_BUILD)/logs/$*.png.log 2>&1
