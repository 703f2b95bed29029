HCM_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
HCM_SCRIPTS = $(HCM_ROOT)/flow/scripts

# DESIGN
export DESIGN_NAME = hcm_partition
export DESIGN_NICKNAME = hcm_partition
export PLATFORM = ihp-sg13g2

export VERILOG_FILES = $(HCM_ROOT)/rtl/hcm_pkg.sv \
                       $(wildcard $(HCM_ROOT)/rtl/common/*.sv) \
                       $(wildcard $(HCM_ROOT)/rtl/partition/*.sv)
export SDC_FILE = $(HCM_ROOT)/constraints/hcm_partition.func.sdc
export SYNTH_NETLIST_FILES ?= $(HCM_ROOT)/build/hcm_partition/synth/hcm_partition.v

export NUM_CORES = 8

# MACROS
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist

export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_SLOW_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export ADDITIONAL_GDS = $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(macro).gds)

export CORNERS = slow fast
export REMOVE_ABC_BUFFERS = 1

# PARASITICS
# Estimates and extractions of each corner follow sign-off's parasitics.
export LAYER_PARASITICS_FILE = $(HCM_SCRIPTS)/corner_rc.tcl
export RCX_RULES_SLOW = $(HCM_ROOT)/build/rcx/slow.rules
export RCX_RULES_TYP = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
export RCX_RULES_FAST = $(HCM_ROOT)/build/rcx/fast.rules

# FLOORPLAN
export DIE_AREA = 0 0 1516.8 1008.44
export CORE_AREA = 4.8 7.56 1512.0 1001.7
export MAKE_TRACKS = $(HCM_SCRIPTS)/partition_tracks.tcl
export FASTROUTE_TCL = $(HCM_SCRIPTS)/partition_layers.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

export POST_FLOORPLAN_TCL = $(HCM_SCRIPTS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(HCM_SCRIPTS)/partition_macros.tcl
export MACRO_PLACE_HALO = 0 0
export TAPCELL_TCL = $(HCM_SCRIPTS)/partition_rows.tcl
export PDN_TCL = $(HCM_SCRIPTS)/partition_pdn.tcl

# PLACE
export PRE_IO_PLACEMENT_TCL = $(HCM_SCRIPTS)/partition_pins.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(HCM_SCRIPTS)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(HCM_SCRIPTS)/scan_enable_tree.tcl
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# The pins are placed by the time global placement starts, so their diodes
# are fixed there. Port buffering in the same stage moves them behind the new
# buffers, and the hook puts them back before repair.
export PRE_GLOBAL_PLACE_TCL = $(HCM_SCRIPTS)/partition_pin_diodes.tcl
export PRE_RESIZE_TCL = $(HCM_SCRIPTS)/partition_pin_diodes.tcl

# STAGE INPUTS
# The configuration and the hooks below are no inputs of their stages in the
# stock flow.
ifneq ($(RESULTS_DIR),)
$(RESULTS_DIR)/2_1_floorplan.odb: $(DESIGN_CONFIG) $(POST_FLOORPLAN_TCL) $(MAKE_TRACKS) $(FASTROUTE_TCL)
$(RESULTS_DIR)/3_1_place_gp_skip_io.odb: $(POST_GLOBAL_PLACE_SKIP_IO_TCL)
$(RESULTS_DIR)/3_2_place_iop.odb: $(PRE_IO_PLACEMENT_TCL)
$(RESULTS_DIR)/3_3_place_gp.odb: $(PRE_GLOBAL_PLACE_TCL) $(HCM_SCRIPTS)/antennas.tcl $(POST_GLOBAL_PLACE_TCL)
$(RESULTS_DIR)/3_4_place_resized.odb: $(PRE_RESIZE_TCL)
endif
