# FLAT POWER
# The testbench's workload runs on the top's final netlist with the four
# partitions' final netlists inside, and the dump prices both levels at once.
# A release is measured by pointing the four roots at its build.
FLAT_POWER_BUILD := $(BUILD)/flat_power
FLAT_POWER_TOP_RESULTS ?= $(BUILD)/hcm_top/results
FLAT_POWER_PARTITION_RESULTS ?= $(BUILD)/hcm_partition/results
FLAT_POWER_TOP_PARASITICS ?= $(BUILD)/signoff/hcm_top/parasitics
FLAT_POWER_PARTITION_PARASITICS ?= $(BUILD)/signoff/hcm_partition/parasitics
FLAT_POWER_CORNER := typ_1p20V_25C
FLAT_POWER_THREADS := 4
FLAT_POWER_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
FLAT_POWER_FILES = $(FLAT_POWER_CELLS)/sg13g2_udp.v $(FLAT_POWER_CELLS)/sg13g2_stdcell.v \
  $(filter $(XCHECK_SRAM)/%,$(XCHECK_FILES)) \
  $(FLAT_POWER_PARTITION_RESULTS)/6_final.v $(FLAT_POWER_TOP_RESULTS)/6_final.v \
  $(BENCH_FILES) scripts/flat_power_dump.sv
FLAT_POWER_SIM = poppy sim -f $(FLAT_POWER_BUILD)/files.f -DFUNCTIONAL -nospecify --top hcm_tb --top flat_power_dump \
  --threads $(FLAT_POWER_THREADS)
FLAT_POWER_LINES := ^(simulation|power run|bench|activity|annotated|strip total|top own|partitions|u_partition[0-9] |FLAT POWER)

# $(call flat-power-run,ACTIVITY,BENCH_LOG,REPORT)
# A script that stops on an error of the timer prints no verdict of its own,
# so the recipe adds the FAIL line.
define flat-power-run
start=$$(date +%s); \
FLAT_POWER_ACTIVITY=$(1) FLAT_POWER_BENCH_LOG=$(2) FLAT_POWER_WORK=$(FLAT_POWER_BUILD)/liberty \
  PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 SRAM_DIR=$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram \
  FLAT_POWER_TOP_NETLIST=$(FLAT_POWER_TOP_RESULTS)/6_final.v \
  FLAT_POWER_PARTITION_NETLIST=$(FLAT_POWER_PARTITION_RESULTS)/6_final.v \
  FLAT_POWER_TOP_SPEF=$(FLAT_POWER_TOP_PARASITICS)/$(FLAT_POWER_CORNER).spef \
  FLAT_POWER_PARTITION_SPEF=$(FLAT_POWER_PARTITION_PARASITICS)/$(FLAT_POWER_CORNER).spef \
  FLAT_POWER_SDC=constraints/hcm_top.func.sdc \
  timeout 1800 sta -no_splash -threads $(FLAT_POWER_THREADS) -exit scripts/flat_power.tcl >> $(3) 2>&1; \
status=$$?; \
echo "power run: $$(( $$(date +%s) - start )) s, sta -threads $(FLAT_POWER_THREADS)" >> $(3); \
if [ $$status -ne 0 ] && ! grep -q '^FLAT POWER FAIL' $(3); then \
  echo "FLAT POWER FAIL: the power script stopped with status $$status" >> $(3); \
fi; \
test $$status -eq 0
endef

.PHONY: flat-power flat-power-bad

# The testbench's verdict is left to the script, which reads the bench log
# and fails the run on any log without BENCH PASS.
flat-power:
	mkdir -p $(FLAT_POWER_BUILD)
	printf '%s\n' $(FLAT_POWER_FILES) > $(FLAT_POWER_BUILD)/files.f
	rm -f $(FLAT_POWER_BUILD)/activity.vcd $(FLAT_POWER_BUILD)/report.txt
	@start=$$(date +%s); \
	timeout 3600 $(FLAT_POWER_SIM) +test=workload +period_ns=$(BENCH_PERIOD_NS) \
	  +dump=$(FLAT_POWER_BUILD)/activity.vcd > $(FLAT_POWER_BUILD)/bench.log 2>&1; \
	status=$$?; \
	bytes=$$(stat -c %s $(FLAT_POWER_BUILD)/activity.vcd 2>/dev/null || echo 0); \
	echo "simulation: $$(( $$(date +%s) - start )) s, exit status $$status, activity.vcd $$(( bytes / 1000000 )) MB," \
	  "$(FLAT_POWER_THREADS) threads" > $(FLAT_POWER_BUILD)/report.txt; \
	if [ $$status -ne 0 ]; then \
	  echo "FLAT POWER FAIL: the simulator exited with status $$status" | tee -a $(FLAT_POWER_BUILD)/report.txt; \
	  tail -n 5 $(FLAT_POWER_BUILD)/bench.log; exit 1; \
	fi
	# The SRAM models keep access times in real variables, whose changes the
	# timer's dump reader cannot read (it stops at the first value with a
	# fraction, 4.255). They drive no pin, so they are taken out.
	awk '!/^\$$var real / && !/^r/' $(FLAT_POWER_BUILD)/activity.vcd > $(FLAT_POWER_BUILD)/activity.part
	mv $(FLAT_POWER_BUILD)/activity.part $(FLAT_POWER_BUILD)/activity.vcd
	@$(call flat-power-run,$(FLAT_POWER_BUILD)/activity.vcd,$(FLAT_POWER_BUILD)/bench.log,$(FLAT_POWER_BUILD)/report.txt) \
	  || { grep -E '$(FLAT_POWER_LINES)' $(FLAT_POWER_BUILD)/report.txt; exit 1; }
	@grep -E '$(FLAT_POWER_LINES)' $(FLAT_POWER_BUILD)/report.txt

# Two bad inputs from the last good run. A dump cut to half its lines still
# declares every signal and annotates every pin, so its span must stop it. A
# scope one level too high (hcm_tb) matches no pin at all.
FLAT_POWER_BAD := $(FLAT_POWER_BUILD)/bad

flat-power-bad:
	@test -f $(FLAT_POWER_BUILD)/activity.vcd -a -f $(FLAT_POWER_BUILD)/bench.log \
	  || { echo "FLAT POWER FAIL: no activity from make flat-power in $(FLAT_POWER_BUILD)"; exit 1; }
	rm -rf $(FLAT_POWER_BAD) && mkdir -p $(FLAT_POWER_BAD)
	head -n $$(( $$(wc -l < $(FLAT_POWER_BUILD)/activity.vcd) / 2 )) $(FLAT_POWER_BUILD)/activity.vcd \
	  > $(FLAT_POWER_BAD)/activity.vcd
	! ( $(call flat-power-run,$(FLAT_POWER_BAD)/activity.vcd,$(FLAT_POWER_BUILD)/bench.log,$(FLAT_POWER_BAD)/cut.txt) )
	rm $(FLAT_POWER_BAD)/activity.vcd
	! ( export FLAT_POWER_SCOPE=hcm_tb; $(call flat-power-run,$(FLAT_POWER_BUILD)/activity.vcd,$(FLAT_POWER_BUILD)/bench.log,$(FLAT_POWER_BAD)/scope.txt) )
	@for case in cut scope; do \
	  grep -q '^FLAT POWER FAIL: ' $(FLAT_POWER_BAD)/$$case.txt || { echo "$$case: no FAIL line"; exit 1; }; \
	  ! grep -q '^FLAT POWER PASS' $(FLAT_POWER_BAD)/$$case.txt || { echo "$$case: PASS printed"; exit 1; }; \
	  grep -m 1 '^FLAT POWER FAIL: ' $(FLAT_POWER_BAD)/$$case.txt | sed "s|^|$$case: |"; \
	done
