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
	$(MAKE) --no-print-directory flat-timing level-figures scan-shift xcheck bench-one-lane

signoff: signoff-top own-checks
