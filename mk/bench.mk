BENCH_BUILD := $(BUILD)/tb
BENCH_THREADS := 4
BENCH_PERIOD_NS := 8.51
PDK_ROOT ?= /opt/pdk
SRAM_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

BENCH_RTL := rtl/hcm_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/partition/*.sv)) \
             $(sort $(wildcard rtl/top/*.sv))
BENCH_MODELS := $(SRAM_VERILOG)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                $(SRAM_VERILOG)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
                $(SRAM_VERILOG)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                $(SRAM_VERILOG)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
                tb/cells/sg13g2_slgcp_1.sv
BENCH_FILES := model/hcm_model.sv tb/hcm_tb_pkg.sv tb/hcm_tb_clock_reset.sv tb/hcm_port_checks.sv tb/hcm_tb.sv
PARTITION_BENCH_FILES := model/hcm_model.sv tb/hcm_tb_clock_reset.sv tb/hcm_partition_tb.sv

BENCH_RUNS := test=workload test=burst test=conflict test=backpressure test=config test=edges \
              test=lead test=malformed test=reset test=random,seed=1 test=random,seed=2 test=random,seed=3 \
              test=toggle test=stall test=random_ready test=quiet_wrap test=sparse test=neighbours \
              test=tracks,seed=1 test=tracks,seed=2 test=silence test=outlier \
              test=hash_banks,seed=3
BENCH_ONE_LANE_RUNS := test=workload test=burst test=lead
PARTITION_BENCH_RUNS := test=behind test=readback test=credits test=scrub test=bypass test=silence test=neighbours

# The testbench builds in 1.3 minutes without optimization and in 9 with -O1,
# while each run takes a few seconds either way.
BENCH_VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
                         -DFUNCTIONAL --x-initial unique --x-assign unique \
                         -j $(BENCH_THREADS) -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0"

# Arguments: folder, extra flags, top module, bench files
define bench_build
	mkdir -p $(1)
	verilator $(BENCH_VERILATOR_FLAGS) $(2) --top-module $(3) --Mdir $(1)/obj -o bench \
	  $(BENCH_RTL) $(BENCH_MODELS) $(4) > $(1)/build.log 2>&1 || { tail -n 30 $(1)/build.log; exit 1; }
endef

# Each run name turns into plusargs (test=random,seed=2 becomes +test=random +seed=2), period last
define bench_runs
	@failed=0; \
	for run in $(2); do \
	  args=$$(echo "$$run" | tr ',' '\n' | sed 's/^/+/' | tr '\n' ' '); \
	  log=$(1)/run.$$run.log; \
	  timeout 300 $(1)/obj/bench $$args +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  verdict=$$(grep -v -e '^FIGURE ' -e '^- ' $$log | grep -v '^\s*$$' | tail -n 1); \
	  seconds=$$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' $$log); \
	  grep '^FIGURE ' $$log || true; \
	  if [ "$$verdict" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' $$log; then \
	    echo "pass  $$run  $${seconds} s"; \
	  else \
	    echo "FAIL  $$run  ($$log)"; grep -m 5 -e 'BENCH ERROR' -e '%Error' -e 'BENCH FAIL' $$log; failed=1; \
	  fi; \
	done; \
	exit $$failed
endef

.PHONY: bench bench-build bench-one-lane bench-partition

bench-build:
	$(call bench_build,$(BENCH_BUILD)/two_lane,+define+HCM_PARTITION_PORTS,hcm_tb,$(BENCH_FILES))

bench: bench-build
	$(call bench_runs,$(BENCH_BUILD)/two_lane,$(BENCH_RUNS))

bench-one-lane:
	$(call bench_build,$(BENCH_BUILD)/one_lane,+define+HCM_ONE_LANE +define+HCM_PARTITION_PORTS,hcm_tb,$(BENCH_FILES))
	$(call bench_runs,$(BENCH_BUILD)/one_lane,$(BENCH_ONE_LANE_RUNS))

bench-partition:
	$(call bench_build,$(BENCH_BUILD)/partition,,hcm_partition_tb,$(PARTITION_BENCH_FILES))
	$(call bench_runs,$(BENCH_BUILD)/partition,$(PARTITION_BENCH_RUNS))
