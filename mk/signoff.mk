# SIGN-OFF
SIGNOFF_THREADS ?= 8

# Each stand-in of a tool row leaves its last lines here for the hand-off
STANDIN_DIR := $(BUILD)/standins

.PHONY: early-partition function-partition function-top

early-partition: $(PART_RESULTS)/3_place.def
	signoff run signoff/hcm_partition.toml -j $(SIGNOFF_THREADS) --early $< --out $(BUILD)/signoff_early/hcm_partition

function-partition:
	signoff run signoff/hcm_partition.toml -j $(SIGNOFF_THREADS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_function/hcm_partition

function-top:
	signoff run signoff/hcm_top.toml -j $(SIGNOFF_THREADS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_function/hcm_top

# Placement, macros and supplies of the placed partition, by the sign-off
# command's own layout checks.
.PHONY: layout-partition layout-top

layout-partition: $(PART_RESULTS)/3_place.def
	signoff run signoff/hcm_partition.toml -j $(SIGNOFF_THREADS) --only placement,macros,grid -D layout=$< --out $(BUILD)/signoff_layout/hcm_partition

layout-top: $(TOP_PLACED)
	signoff run signoff/hcm_top.toml -j $(SIGNOFF_THREADS) --only macros,grid -D layout=$< -D partition_views=$(TOP_VIEWS) --out $(BUILD)/signoff_layout/hcm_top

# README PICTURES
# The trunk picture shows TopMetal1 and TopMetal2 round the centre tap of the
# north band: supply straps grey, trunk nets red, other nets blue. It also
# fails if a trunk shape leaves the north band (partition top edge to die
# edge).
TRUNK_BAND := 1123.94 1238.44
.PHONY: picture-top picture-trunk-bad

picture-top: $(TOP_RESULTS)/6_final.gds
	GDS_FILE=$< PNG_FILE=doc/images/hcm_top_gds.png PNG_WIDTH=1600 \
	  LAYER_PROPERTIES=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp timeout 600 $(PYTHON_EXE) scripts/gds_picture.py
	DEF_FILE=$(TOP_RESULTS)/6_final.def PNG_FILE=doc/images/hcm_top_trunk.png PNG_WIDTH=1600 \
	  PNG_AREA="2780 1100 3400 1238.44" TRUNK_BAND="$(TRUNK_BAND)" timeout 600 $(PYTHON_EXE) scripts/trunk_picture.py

# The trunk check fails once the band is narrowed to miss the lower gaps.
picture-trunk-bad: $(TOP_RESULTS)/6_final.gds
	! DEF_FILE=$(TOP_RESULTS)/6_final.def PNG_FILE=$(BUILD)/trunk_bad.png PNG_AREA="2780 1100 3400 1238.44" \
	  TRUNK_BAND="1150 1238.44" timeout 600 $(PYTHON_EXE) scripts/trunk_picture.py

# WHOLE SIGN-OFF
# Every level from the sources to GDS, then the sign-off command at each level
# and the project's own checks. Runs for about two hours; outside CI.
.PHONY: signoff signoff-partition signoff-top own-checks

signoff-partition: route-partition views-partition
	signoff run signoff/hcm_partition.toml -j $(SIGNOFF_THREADS) --out $(BUILD)/signoff/hcm_partition

# A make of its own for the top, so that it sees the partition's routed views.
# The windows of the DRC stand-in run beside sign-off's run of the top, which
# spends most of its time on two single-core decks.
signoff-top: signoff-partition
	$(MAKE) --no-print-directory route-top
	mkdir -p $(TOP_BUILD)
	$(MAKE) --no-print-directory drc-windows-run > $(TOP_BUILD)/drc_windows_run.log 2>&1 & windows=$$!; \
	  signoff run signoff/hcm_top.toml -j $(SIGNOFF_THREADS) --out $(BUILD)/signoff/hcm_top; status=$$?; \
	  wait $$windows || { tail -n 5 $(TOP_BUILD)/drc_windows_run.log; status=1; }; \
	  exit $$status

own-checks: signoff-top
	$(MAKE) --no-print-directory flat-timing level-figures scan-shift xcheck bench bench-one-lane antenna-top metal-area-top metal-rule-top \
	  drc-windows-top gating-checks power-breakdown flat-power

signoff: signoff-top own-checks

# KIT ANTENNA DECK ON THE MERGED TOP
# Sign-off's antenna check reads the gate and diffusion areas of the partition
# pins from the abstract but leaves out the partition's own metal on a pin
# net. The kit's deck, unchanged and at its own limits, reads the merged GDS,
# where both levels of every crossing net are drawn.
ANTENNA_DIR := $(TOP_BUILD)/antenna
ANTENNA_DECK := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc

.PHONY: antenna-top antenna-top-bad

antenna-top: $(ANTENNA_DIR)/antenna.lyrdb
	$(PYTHON_EXE) scripts/count_markers.py $< | tee $(ANTENNA_DIR)/summary.txt; test $${PIPESTATUS[0]} -eq 0

$(ANTENNA_DIR)/antenna.lyrdb: $(TOP_RESULTS)/6_final.gds
	mkdir -p $(@D)
	timeout 3600 klayout -b -r $(ANTENNA_DECK) -rd input=$(abspath $<) -rd topcell=hcm_top -rd threads=$(SIGNOFF_THREADS) \
	  -rd report=$(abspath $@).part > $(@D)/deck.log 2>&1
	mv $@.part $@

# One marker must fail the count.
antenna-top-bad:
	! $(PYTHON_EXE) scripts/count_markers.py tests/cases/antenna_marker/antenna.lyrdb

# EXTRA DRC RULES
# Whole runs leave the kit's extra rules out at both levels, as a release over
# 10,000 cells does. They run once on each final layout, from a copy of the
# configuration with the rules turned on.
EXTRA_DRC := $(BUILD)/signoff_extra_drc

.PHONY: drc-extra-top drc-extra-partition

drc-extra-top drc-extra-partition: drc-extra-%:
	mkdir -p $(EXTRA_DRC)
	sed 's/^extra_rules = false/extra_rules = true/' signoff/hcm_$*.toml > $(EXTRA_DRC)/hcm_$*.toml
	grep -q "^extra_rules = true" $(EXTRA_DRC)/hcm_$*.toml
	signoff run $(EXTRA_DRC)/hcm_$*.toml -j $(SIGNOFF_THREADS) --only drc --out $(EXTRA_DRC)/hcm_$*

# METAL3 PATCHES AT THE PINS
# The extra rules' one M3.d marker at the top lay where sign-off's check copy
# cuts a partition's Metal3 landing at res_data[60]. The probe measures that
# landing in the merged GDS at all four copies (partition origins plus the
# pin's landing at 772.32, 0.84), and must fail on a patch as small as the
# marker's.
METAL_AREA_POINTS := 790.080,116.340 2336.640,116.340 3883.200,116.340 5429.760,116.340
METAL_AREA_BAD := $(BUILD)/metal_area_bad

.PHONY: metal-area-top metal-area-bad

metal-area-top: $(TOP_RESULTS)/6_final.gds
	mkdir -p $(STANDIN_DIR)
	$(PYTHON_EXE) scripts/metal_area_probe.py $< 30/0 0.144 0.6 0.1 $(METAL_AREA_POINTS) | tee $(STANDIN_DIR)/$@.txt; \
	  test $${PIPESTATUS[0]} -eq 0

metal-area-bad:
	mkdir -p $(METAL_AREA_BAD)
	$(PYTHON_EXE) tests/cases/metal_area/patches.py $(METAL_AREA_BAD)/patches.gds
	$(PYTHON_EXE) scripts/metal_area_probe.py $(METAL_AREA_BAD)/patches.gds 30/0 0.144 0.6 0.1 20,10
	! $(PYTHON_EXE) scripts/metal_area_probe.py $(METAL_AREA_BAD)/patches.gds 30/0 0.144 0.6 0.1 10,10 20,10

# METAL2 AT THE PARTITION PATCHES
# Sign-off's copy of the top keeps a 5 nm router patch of each partition
# copy's Metal2 but not the via metal that it fills against, and marks M2.a
# and M2.b there. The merged GDS is measured at the four copies instead.
METAL_RULE_POINTS := 744.378,1115.730 2290.938,1115.730 3837.498,1115.730 5384.058,1115.730
METAL_RULE_BAD := $(BUILD)/metal_rule_bad
.PHONY: metal-rule-top metal-rule-bad

metal-rule-top: $(TOP_RESULTS)/6_final.gds
	mkdir -p $(STANDIN_DIR)
	$(PYTHON_EXE) scripts/metal_rule_probe.py $< 10/0 0.2 0.21 0.3 $(METAL_RULE_POINTS) | tee $(STANDIN_DIR)/$@.txt; \
	  test $${PIPESTATUS[0]} -eq 0

metal-rule-bad:
	mkdir -p $(METAL_RULE_BAD)
	$(PYTHON_EXE) tests/cases/metal_rule/sliver.py $(METAL_RULE_BAD)/sliver.gds
	$(PYTHON_EXE) scripts/metal_rule_probe.py $(METAL_RULE_BAD)/sliver.gds 10/0 0.2 0.21 0.3 10.1,10
	! $(PYTHON_EXE) scripts/metal_rule_probe.py $(METAL_RULE_BAD)/sliver.gds 10/0 0.2 0.21 0.3 10.1,10 20,10

# IR DROP WITH THE STRAPS FED AT THEIR ENDS
# Whole sign-off holds every TopMetal2 strap at the supply. A parent can join
# the straps only at their west and east ends (no metal lies above them), so
# this copy of the configuration feeds each strap 1 um inside each end and
# adds the drop along the straps. The strap centres are those of the
# integration notes (40 um pitch, VSS from 26.9 um, VDD from 46.9 um).
IR_END_FED := $(BUILD)/signoff_ir_end_fed
IR_STRAP_WEST := 18.76
IR_STRAP_EAST := 6173.24

.PHONY: ir-top-end-fed

ir-top-end-fed:
	mkdir -p $(IR_END_FED)
	{ cat signoff/hcm_top.toml; echo; echo "[power]"; \
	  for net in VSS:26.9 VDD:46.9; do \
	    python3 -c 'import sys; name, first = sys.argv[1].split(":"); west, east = sys.argv[2:4]; \
	      points = [f"[\"TopMetal2\", {x}, {float(first) + 40 * i:.1f}]" for i in range(30) for x in (west, east)]; \
	      print(f"sources.{name} = [" + ", ".join(points) + "]")' $$net $(IR_STRAP_WEST) $(IR_STRAP_EAST); \
	  done; } > $(IR_END_FED)/hcm_top.toml
	signoff run $(IR_END_FED)/hcm_top.toml -j $(SIGNOFF_THREADS) --only ir --out $(IR_END_FED)/hcm_top

# KIT DRC RUNNER ON THE MERGED TOP
# With the extra rules on, sign-off checks the top on a copy of the GDS that
# keeps only part of the partitions' shapes (signoff/pending, drc-extra-top).
# The kit's own runner, unchanged, checks the merged GDS with every partition
# whole, main and extra rules, in its default hierarchical mode, and the kit's
# SRAMs inside it. Density rules
# are left out: they judge metal and active fill over the chip, and the
# strip carries no fill shapes of its own.
KIT_DRC_DIR := $(TOP_BUILD)/kit_drc
KIT_DRC_RUNNER := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py
KIT_DRC_PARTS ?= 6

.PHONY: drc-kit-top

# Markers inside the kit's SRAM cells are counted apart and listed, as
# sign-off checks those macros as black boxes.
KIT_MACRO_CELLS := RM_IHPSG13_.*

drc-kit-top: $(KIT_DRC_DIR)/hcm_top_hcm_top_full.lyrdb
	$(PYTHON_EXE) scripts/count_markers.py $< '$(KIT_MACRO_CELLS)' | tee $(KIT_DRC_DIR)/summary.txt; test $${PIPESTATUS[0]} -eq 0

# The runner exits non-zero when it finds a marker, so its report decides.
$(KIT_DRC_DIR)/hcm_top_hcm_top_full.lyrdb: $(TOP_RESULTS)/6_final.gds
	rm -rf $(KIT_DRC_DIR) && mkdir -p $(KIT_DRC_DIR)
	cp $< $(KIT_DRC_DIR)/hcm_top.gds
	timeout 14400 $(PYTHON_EXE) $(KIT_DRC_RUNNER) --path=$(abspath $(KIT_DRC_DIR))/hcm_top.gds --topcell=hcm_top \
	  --mp=$(KIT_DRC_PARTS) --no_density --run_dir=$(abspath $(KIT_DRC_DIR)) > $(KIT_DRC_DIR)/runner.log 2>&1 \
	  || grep -q "Violations were detected" $(KIT_DRC_DIR)/runner.log
	test -f $@

# The same runner and count on the two Metal3 patches of the probe's bad
# case must fail, with M3.d among the markers.
.PHONY: drc-kit-bad

drc-kit-bad:
	rm -rf $(METAL_AREA_BAD)/kit_drc && mkdir -p $(METAL_AREA_BAD)/kit_drc
	$(PYTHON_EXE) tests/cases/metal_area/patches.py $(METAL_AREA_BAD)/kit_drc/patches.gds
	timeout 900 $(PYTHON_EXE) $(KIT_DRC_RUNNER) --path=$(abspath $(METAL_AREA_BAD))/kit_drc/patches.gds --topcell=patches \
	  --mp=2 --no_density --run_dir=$(abspath $(METAL_AREA_BAD))/kit_drc > $(METAL_AREA_BAD)/kit_drc/runner.log 2>&1 \
	  || grep -q "Violations were detected" $(METAL_AREA_BAD)/kit_drc/runner.log
	! $(PYTHON_EXE) scripts/count_markers.py $(METAL_AREA_BAD)/kit_drc/patches_patches_full.lyrdb '$(KIT_MACRO_CELLS)' > $(METAL_AREA_BAD)/kit_drc/summary.txt
	cat $(METAL_AREA_BAD)/kit_drc/summary.txt
	grep -q "^M3.d: 1 " $(METAL_AREA_BAD)/kit_drc/summary.txt
