# SCAN SHIFT SIMULATION
# The placed netlists of both levels shift a random stream through every
# chain; each chain's length is the one that the placement checks traced.
SCAN_BUILD := $(BUILD)/scan_shift
SCAN_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SCAN_PART_ODB := $(BUILD)/hcm_partition/results/3_place.odb
SCAN_TOP_ODB := $(BUILD)/hcm_top/results/3_3_place_gp.odb
SCAN_PART_TRACE := $(BUILD)/hcm_partition/reports/check_floorplan.log
SCAN_TOP_TRACE := $(BUILD)/hcm_top/reports/place_check.txt
SCAN_FILES := $(SCAN_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(SCAN_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(SCAN_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(SCAN_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $(SCAN_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(SCAN_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $(SCAN_BUILD)/hcm_partition.v $(SCAN_BUILD)/hcm_top.v tb/hcm_scan_shift_tb.sv
SCAN_RUN = poppy sim -f $(SCAN_BUILD)/files.f -DFUNCTIONAL -nospecify --top hcm_scan_shift_tb --threads 4

chain_length = $$(( $$(sed -n 's/^scan chain $(1): \([0-9]*\) top flops.*/\1/p' $(SCAN_TOP_TRACE)) \
  + 4 * $$(sed -n 's/^PASS scan chain $(1): \([0-9]*\) flops.*/\1/p' $(SCAN_PART_TRACE)) $(2) ))
SCAN_LENGTHS = +chain0=$(call chain_length,0) +chain1=$(call chain_length,1) \
  +chain2=$(call chain_length,2) +chain3=$(call chain_length,3)

.PHONY: scan-shift scan-shift-bad

$(SCAN_BUILD)/hcm_partition.v: $(SCAN_PART_ODB)
	mkdir -p $(SCAN_BUILD)
	ODB_FILE=$< NETLIST_FILE=$@ timeout 300 laypnr -exit tools/scan_netlist.tcl > $@.log 2>&1

$(SCAN_BUILD)/hcm_top.v: $(SCAN_TOP_ODB)
	mkdir -p $(SCAN_BUILD)
	ODB_FILE=$< NETLIST_FILE=$@ timeout 300 laypnr -exit tools/scan_netlist.tcl > $@.log 2>&1

$(SCAN_BUILD)/files.f: $(SCAN_FILES)
	printf '%s\n' $(SCAN_FILES) > $@

scan-shift: $(SCAN_BUILD)/files.f $(SCAN_PART_TRACE) $(SCAN_TOP_TRACE)
	timeout 900 $(SCAN_RUN) $(SCAN_LENGTHS) > $(SCAN_BUILD)/shift.log 2>&1 || { grep SCAN $(SCAN_BUILD)/shift.log; exit 1; }
	grep '^SCAN' $(SCAN_BUILD)/shift.log

# One flop more on chain 2 than the netlist holds must fail the comparison.
scan-shift-bad: $(SCAN_BUILD)/files.f $(SCAN_PART_TRACE) $(SCAN_TOP_TRACE)
	! timeout 900 $(SCAN_RUN) +chain0=$(call chain_length,0) +chain1=$(call chain_length,1) \
	  +chain2=$(call chain_length,2,+ 1) +chain3=$(call chain_length,3) > $(SCAN_BUILD)/shift_bad.log 2>&1
	grep 'SCAN FAIL: chain 2' $(SCAN_BUILD)/shift_bad.log
