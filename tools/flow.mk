# TOOLS
FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
export OPENROAD_EXE := /usr/local/bin/laypnr
SYNTH_EXE := gatesyn
EQCHECK_EXE := eqcheck
KIT_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
SYNTHESIS_SCRIPT := tools/synth.tcl
EQUIVALENCE_JOBS := tools/eqcheck

# SYNTHESIS
# $(call synthesize,TOP,SOURCES,SDC,OUT_DIR)
define synthesize
mkdir -p $(4)
SYNTH_TOP=$(1) SYNTH_SOURCES="$(2)" SYNTH_SDC=$(3) SYNTH_OUT=$(abspath $(4)) \
SYNTH_MACROS="$(SRAM_MACROS)" SYNTH_THREADS=8 PLATFORM_DIR=$(KIT_DIR) SRAM_DIR=$(SRAM_DIR) \
  timeout 1800 $(SYNTH_EXE) $(SYNTHESIS_SCRIPT) > $(4)/synth.log 2>&1 || (tail -20 $(4)/synth.log; false)
grep -E "FLOW-040|^cells|^area|^worst slack|^total negative" $(4)/synth.log
endef

# STOCK FLOW
# The results keep the stock stage names under BUILD/results. The synthesized
# netlist is loaded by hand, so the stock synthesis targets are marked old.
# $(call flow-stages,CONFIG,BUILD,TARGETS)
define flow-stages
timeout 3600 $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(1)) \
  WORK_HOME=$(abspath $(2)) RESULTS_DIR=$(abspath $(2))/results LOG_DIR=$(abspath $(2))/logs \
  REPORTS_DIR=$(abspath $(2))/reports OBJECTS_DIR=$(abspath $(2))/objects \
  -o $(abspath $(2))/results/1_2_yosys.v -o $(abspath $(2))/results/1_2_yosys.sdc $(3)
endef

# $(call flow-load-netlist,CONFIG,BUILD,NETLIST,SDC)
define flow-load-netlist
mkdir -p $(2)/results
cp $(3) $(2)/results/1_2_yosys.v
cp $(3) $(2)/results/1_synth.v
cp $(4) $(2)/results/1_2_yosys.sdc
$(call flow-stages,$(1),$(2),do-1_synth)
endef

# $(call flow-def,ODB,DEF)
define flow-def
ODB_FILE=$(abspath $(1)) DEF_FILE=$(abspath $(2)) timeout 600 $(OPENROAD_EXE) -exit -no_splash $(FLOW_HOME)/scripts/write_def.tcl > $(2).log 2>&1
endef

# EQUIVALENCE
# The checker refuses inputs in its own folder and paths through links, so it
# runs in the real folder with everything copied one level below.
EQ_LIBS := $(KIT_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)

# $(call equivalence,TOP,SOURCES,ODB,STAGES_DIR,WORK_DIR,JOB,REMOVED_PORT)
define equivalence
rm -rf $(5) && mkdir -p $(5)/in
timeout 600 $(SYNTH_EXE) ref --top $(1) $(foreach lib,$(EQ_LIBS),--lib $(lib)) --remove-port $(7) \
  --findings $(5)/in/ref.findings -o $(5)/in/ref.v $(2) > $(5)/ref.log 2>&1
ODB_FILE=$(abspath $(3)) NETLIST_FILE=$(abspath $(5))/in/net.v \
  timeout 600 $(OPENROAD_EXE) -exit -no_splash $(EQUIVALENCE_JOBS)/netlist.tcl > $(5)/netlist.log 2>&1
cp -r $(4) $(5)/in/stages
cp $(EQ_LIBS) $(5)/in/
cp $(6) $(5)/job.yaml
cd $$(realpath $(5)) && timeout 2400 $(EQCHECK_EXE) --config job.yaml > run.log 2>&1; status=$$?; \
  grep "Verdict" run.log; exit $$status
endef

-include tools/route.mk
