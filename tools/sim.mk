# FOUR-STATE RESET CHECK
XCHECK_BUILD := $(BUILD)/xcheck
XCHECK_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
XCHECK_FILES := rtl/hcm_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/partition/*.sv)) \
  $(sort $(wildcard rtl/top/*.sv)) \
  $(XCHECK_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(XCHECK_SRAM)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $(XCHECK_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $(XCHECK_SRAM)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  tb/cells/sg13g2_slgcp_1.sv tb/hcm_reset_xcheck_tb.sv
XCHECK_RUN = poppy sim -f $(XCHECK_BUILD)/files.f -DFUNCTIONAL --top hcm_reset_xcheck_tb --threads 4

.PHONY: xcheck xcheck-bad

$(XCHECK_BUILD)/files.f: $(XCHECK_FILES)
	mkdir -p $(XCHECK_BUILD)
	printf '%s\n' $(XCHECK_FILES) > $@

xcheck: $(XCHECK_BUILD)/files.f
	timeout 600 $(XCHECK_RUN) > $(XCHECK_BUILD)/xcheck.log 2>&1 || { tail -n 20 $(XCHECK_BUILD)/xcheck.log; exit 1; }
	grep '^XCHECK PASS' $(XCHECK_BUILD)/xcheck.log

# With the reset never asserted the outputs stay unknown, and the check must say so.
xcheck-bad: $(XCHECK_BUILD)/files.f
	! timeout 600 $(XCHECK_RUN) +skip_reset > $(XCHECK_BUILD)/xcheck_bad.log 2>&1
	grep 'XCHECK FAIL' $(XCHECK_BUILD)/xcheck_bad.log
