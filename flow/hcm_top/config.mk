TOP_FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_ROOT ?= $(abspath $(TOP_FLOW_DIR)/../..)
TOP_BUILD ?= $(PROJECT_ROOT)/build/hcm_top
export TOP_SCRIPTS := $(PROJECT_ROOT)/flow/scripts

export PLATFORM = ihp-sg13g2
export DESIGN_NAME = hcm_top
export DESIGN_NICKNAME = hcm_top

# SYNTHESIS
# The netlist comes from the project's own synthesis step, with the partition
# left as a black box.
export TOP_NETLIST ?= $(TOP_BUILD)/synth/hcm_top.v
export SYNTH_NETLIST_FILES = $(TOP_NETLIST)
export SDC_FILE = $(PROJECT_ROOT)/constraints/hcm_top.func.sdc

# LIBRARIES
PARTITION_VIEWS ?= $(TOP_BUILD)/partition_views
export ADDITIONAL_LEFS = $(PARTITION_VIEWS)/hcm_partition.lef
export ADDITIONAL_SLOW_LIBS = $(PARTITION_VIEWS)/hcm_partition_slow.lib
export ADDITIONAL_TYP_LIBS = $(PARTITION_VIEWS)/hcm_partition_typ.lib
export ADDITIONAL_FAST_LIBS = $(PARTITION_VIEWS)/hcm_partition_fast.lib
export CORNERS = slow fast

# PARASITICS
# Estimates and extractions of each corner follow sign-off's parasitics.
export LAYER_PARASITICS_FILE = $(TOP_SCRIPTS)/corner_rc.tcl
export RCX_RULES_SLOW = $(PROJECT_ROOT)/build/rcx/slow.rules
export RCX_RULES_TYP = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
export RCX_RULES_FAST = $(PROJECT_ROOT)/build/rcx/fast.rules

# FLOORPLAN
# The partition outline is read from its abstract, and taken as 1600 x 1075 um
# until one exists. The die holds four outlines, three channels and two core
# margins across, and is a fifth of that high.
TOP_OUTLINE := $(or $(shell awk '$$1 == "SIZE" { print $$2, $$4; exit }' $(ADDITIONAL_LEFS) 2>/dev/null),1600 1075)
TOP_CHANNEL := 30
TOP_MARGIN := 17.5
TOP_WIDTH := $(shell echo $(TOP_OUTLINE) | awk '{ printf "%.2f", 4 * $$1 + 3 * $(TOP_CHANNEL) + 2 * $(TOP_MARGIN) }')
TOP_HEIGHT := $(shell awk 'BEGIN { printf "%.2f", $(TOP_WIDTH) / 5 }')
export DIE_AREA = 0 0 $(TOP_WIDTH) $(TOP_HEIGHT)
export CORE_AREA = $(TOP_MARGIN) $(TOP_MARGIN) \
  $(shell awk 'BEGIN { printf "%.2f %.2f", $(TOP_WIDTH) - $(TOP_MARGIN), $(TOP_HEIGHT) - $(TOP_MARGIN) }')
export MAKE_TRACKS = $(TOP_SCRIPTS)/partition_tracks.tcl
export MACRO_PLACEMENT_TCL = $(TOP_SCRIPTS)/top_macros.tcl
export MACRO_PLACE_HALO = 0 0
export IO_CONSTRAINTS = $(TOP_SCRIPTS)/top_pins.tcl

# PIN POSITIONS
# The regions above steer the first placement only. The signal pins then go
# back to the positions handed off in pins/, so that a new placement moves no
# pin that the neighbours build against.
export TOP_PIN_FILES = $(addprefix $(PROJECT_ROOT)/pins/,hcm_top_north.csv hcm_top_south.csv hcm_top_west.csv)
export PRE_IO_PLACEMENT_TCL = $(TOP_SCRIPTS)/top_pin_positions.tcl
export PDN_TCL = $(TOP_SCRIPTS)/top_pdn.tcl

# SCAN
# Flops become scan flops after the floorplan, and the top's four segments
# are stitched ahead of u_partition0 once a first placement gives locations.
export POST_FLOORPLAN_TCL = $(TOP_SCRIPTS)/scan_swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_SCRIPTS)/top_scan_stitch.tcl

# PLACEMENT
# Cells fill about an eighth of the rows in the bands and channels. A low
# target keeps each station's logic close to the pins that it serves.
export PLACE_DENSITY = 0.45
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/tools/top_place_repair.tcl

# ROUTING
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal2
export FASTROUTE_TCL = $(TOP_SCRIPTS)/top_layers.tcl
