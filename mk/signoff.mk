# SIGN-OFF
SIGNOFF_THREADS ?= 8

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

# README PICTURE
.PHONY: picture-top

picture-top: $(TOP_RESULTS)/6_final.gds
	GDS_FILE=$< PNG_FILE=doc/images/hcm_top_gds.png PNG_WIDTH=1600 \
	  LAYER_PROPERTIES=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp timeout 600 $(PYTHON_EXE) scripts/gds_picture.py

# WHOLE SIGN-OFF
# Every level from the sources to GDS, then the sign-off command at each level
# and the project's own checks. Runs for about two hours; outside CI.
.PHONY: signoff signoff-partition signoff-top own-checks

signoff-partition: route-partition views-partition
	signoff run signoff/hcm_partition.toml -j $(SIGNOFF_THREADS) --out $(BUILD)/signoff/hcm_partition

# A make of its own for the top, so that it sees the partition's routed views.
signoff-top: signoff-partition
	$(MAKE) --no-print-directory route-top
	signoff run signoff/hcm_top.toml -j $(SIGNOFF_THREADS) --out $(BUILD)/signoff/hcm_top

own-checks: signoff-top
	$(MAKE) --no-print-directory flat-timing level-figures scan-shift xcheck bench-one-lane antenna-strict

signoff: signoff-top own-checks

# STRICTER ANTENNA CHECK
# Sign-off judges antennas by the technology LEF, where the partition is an
# abstract with no antenna values, and the kit's deck takes any diode on a
# net as protection even where only a higher metal joins it. This copy of the
# deck counts a diode only on the layers that reach it, and reads the top's
# merged GDS, so the nets that cross the partition edge are seen whole.
ANTENNA_DIR := $(TOP_BUILD)/antenna
ANTENNA_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_EDITS := -e 's/area(d) > 0.16 ? 1 : 0/0/' -e 's/{ var =>/{ "d" => diode, var =>/' \
  -e 's/area(\#{var})/area(d) > 0.16 ? 0 : &/' -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|"

.PHONY: antenna-strict antenna-strict-bad

antenna-strict: $(ANTENNA_DIR)/summary.txt

$(ANTENNA_DIR)/strict.lyrdb: $(TOP_RESULTS)/6_final.gds
	mkdir -p $(@D)
	sed $(ANTENNA_EDITS) $(ANTENNA_DECKS)/antenna.drc > $(@D)/strict.drc
	test $$(diff $(ANTENNA_DECKS)/antenna.drc $(@D)/strict.drc | grep -c '^>') -eq 4
	timeout 3600 klayout -b -r $(abspath $(@D))/strict.drc -rd input=$(abspath $<) -rd topcell=hcm_top \
	  -rd report=$(abspath $@).part > $(@D)/strict.log 2>&1
	mv $@.part $@

$(ANTENNA_DIR)/summary.txt: $(ANTENNA_DIR)/strict.lyrdb scripts/antenna_summary.py
	python3 scripts/antenna_summary.py $< > $@.part; status=$$?; cat $@.part; test $$status -eq 0
	mv $@.part $@

# A marker over the allowed ratio must fail the summary.
antenna-strict-bad:
	! python3 scripts/antenna_summary.py tests/cases/antenna_over/strict.lyrdb
