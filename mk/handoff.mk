# HAND-OFF
# What chip integration takes: the merged top GDS with its four partitions,
# the abstracts and timing views of both levels, the final netlists, the
# parasitics of each corner, the constraints, the pin orders and the margin
# between each edge and the nearest cell or supply shape.
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

# A level hands off at SIGNOFF PASS, or at SIGNOFF OPEN when each open item
# sits under a tool row of signoff/pending and each of its stand-ins, listed
# in signoff/standins.csv, passed in this build.
HANDOFF_STANDINS := signoff/standins.csv
HANDOFF_REPORTS := $(BUILD)/signoff/hcm_top/report.json $(BUILD)/signoff/hcm_partition/report.json

# OUTLINES OF RELEASE 1.0
# The neighbours of release 1.0 were laid out round these outlines, in um.
# The committed pin orders in pins/ are those of release 1.0 as well.
RELEASE_1_0_TOP_OUTLINE := 6192.200 x 1238.440
RELEASE_1_0_PARTITION_OUTLINE := 1516.800 x 1008.440

# $(call outline-compare,DEF,OUTLINE)
define outline-compare
outline=$$(awk '$$1 == "UNITS" { unit = $$4 } $$1 == "DIEAREA" { printf "%.3f x %.3f", ($$7 - $$3) / unit, ($$8 - $$4) / unit; exit }' $(1)); \
if [ "$$outline" = "$(2)" ]; then echo "OUTLINE PASS: $(1) $$outline um"; \
else echo "OUTLINE FAIL: $(1) is '$$outline' um, release 1.0 was $(2)"; exit 1; fi
endef

.PHONY: handoff handoff-verdict-bad outline-bad pin-orders pin-orders-write pin-orders-update pin-orders-bad

# The parasitics are sign-off's extraction of each corner, so the hand-off
# follows a whole sign-off run of both levels. The SDCs count the budgets
# from the layout's mean clock arrival through the sign-off command's helper,
# so sign-off's resolved copy of each mode and corner, which names its
# reference pin and needs nothing else, goes along with them.
handoff: $(TOP_HANDOFF_VIEW_FILES) $(PART_VIEW_FILES) pin-orders
	python3 scripts/handoff_verdict.py $(HANDOFF_STANDINS) . $(HANDOFF_REPORTS)
	$(call outline-compare,$(TOP_RESULTS)/6_final.def,$(RELEASE_1_0_TOP_OUTLINE))
	$(call outline-compare,$(PART_RESULTS)/6_final.def,$(RELEASE_1_0_PARTITION_OUTLINE))
	rm -rf $(addprefix $(HANDOFF)/,gds lef lib netlist spef sdc edges)
	mkdir -p $(addprefix $(HANDOFF)/,gds lef lib netlist spef sdc edges)
	$(call edge-margin,$(TOP_RESULTS)/6_final.odb,$(HANDOFF)/edges/hcm_top_edges.csv)
	$(call edge-margin,$(PART_RESULTS)/6_final.odb,$(HANDOFF)/edges/hcm_partition_edges.csv)
	cp $(TOP_RESULTS)/6_final.gds $(HANDOFF)/gds/hcm_top.gds
	cp $(PART_RESULTS)/6_final.gds $(HANDOFF)/gds/hcm_partition.gds
	cp $(TOP_HANDOFF_VIEWS)/hcm_top.lef $(PART_VIEWS)/hcm_partition.lef $(HANDOFF)/lef/
	cp $(TOP_HANDOFF_VIEWS)/hcm_top_*.lib $(PART_VIEWS)/hcm_partition_*.lib $(HANDOFF)/lib/
	cp $(TOP_RESULTS)/6_final.v $(HANDOFF)/netlist/hcm_top.v
	cp $(PART_RESULTS)/6_final.v $(HANDOFF)/netlist/hcm_partition.v
	for level in top partition; do \
	  for corner in $(HANDOFF_CORNERS); do \
	    spef=$(BUILD)/signoff/hcm_$$level/parasitics/$$corner.spef; \
	    test -f $$spef || { echo "no sign-off parasitics $$spef: run make signoff first"; exit 1; }; \
	    cp $$spef $(HANDOFF)/spef/hcm_$${level}_$$corner.spef; \
	  done; \
	done
	cp constraints/*.sdc $(HANDOFF)/sdc/
	for level in top partition; do \
	  for mode in func shift; do \
	    for corner in $(HANDOFF_CORNERS); do \
	      cp $(BUILD)/signoff/hcm_$$level/timing/$$mode/$$corner/effective.sdc \
	        $(HANDOFF)/sdc/hcm_$$level.$$mode.$$corner.resolved.sdc || exit 1; \
	    done; \
	  done; \
	done
	{ echo "commit $$(git rev-parse HEAD)$$(git diff --quiet HEAD -- . ':!pins' || echo ' with uncommitted changes')"; \
	  python3 scripts/handoff_verdict.py $(HANDOFF_STANDINS) . $(HANDOFF_REPORTS); } > $(HANDOFF)/source.txt \
	  || { cat $(HANDOFF)/source.txt; exit 1; }
	cat $(HANDOFF)/source.txt
	cd $(HANDOFF) && { sed 's/^/# /' source.txt; find gds lef lib netlist spef sdc pins edges -type f ! -name "*.log" | sort | xargs sha256sum; } > manifest.txt
	cat $(HANDOFF)/manifest.txt

# PIN ORDERS
# The neighbours work from the copies committed in pins/, so a layout that
# moves a pin stops the hand-off until its orders are committed again
# (make pin-orders-update, then review the diff).
PIN_FILES := hcm_top_north.csv hcm_top_south.csv hcm_top_west.csv hcm_partition.csv
PIN_REFERENCE ?= pins

# $(call pin-compare,REFERENCE_DIR)
define pin-compare
status=0; \
for file in $(PIN_FILES); do \
  diff $(1)/$$file $(HANDOFF)/pins/$$file || { echo "PIN ORDER FAIL: $(HANDOFF)/pins/$$file differs from $(1)/$$file"; status=1; }; \
done; \
test $$status -eq 0
endef

pin-orders-write: $(TOP_RESULTS)/6_final.odb $(PART_RESULTS)/6_final.odb scripts/pin_order.tcl
	rm -rf $(HANDOFF)/pins && mkdir -p $(HANDOFF)/pins
	$(call pin-order,$(TOP_RESULTS)/6_final.odb,north,$(HANDOFF)/pins/hcm_top_north.csv)
	$(call pin-order,$(TOP_RESULTS)/6_final.odb,south,$(HANDOFF)/pins/hcm_top_south.csv)
	$(call pin-order,$(TOP_RESULTS)/6_final.odb,west,$(HANDOFF)/pins/hcm_top_west.csv)
	$(call pin-order,$(PART_RESULTS)/6_final.odb,,$(HANDOFF)/pins/hcm_partition.csv)

pin-orders: pin-orders-write
	$(call pin-compare,$(PIN_REFERENCE))
	@echo "PIN ORDER PASS: $(PIN_FILES) as committed in $(PIN_REFERENCE)"

pin-orders-update: pin-orders-write
	cp $(addprefix $(HANDOFF)/pins/,$(PIN_FILES)) pins/

# Two pins of the north edge traded places in a copy of the committed
# orders must fail the compare.
PIN_BAD := $(BUILD)/pin_orders_bad

pin-orders-bad: pin-orders-write
	rm -rf $(PIN_BAD) && cp -r pins $(PIN_BAD)
	awk -F, -v OFS=, 'NR == FNR { if (FNR == 3) first = $$3; if (FNR == 4) second = $$3; next } \
	  FNR == 3 { $$3 = second } FNR == 4 { $$3 = first } { print }' \
	  pins/hcm_top_north.csv pins/hcm_top_north.csv > $(PIN_BAD)/hcm_top_north.csv
	! { $(call pin-compare,$(PIN_BAD)); }

# An open item under a row that is not a tool row must stop the hand-off.
VERDICT_CASES := tests/cases/handoff_verdict

handoff-verdict-bad:
	python3 scripts/handoff_verdict.py $(VERDICT_CASES)/standins.csv . $(VERDICT_CASES)/open_tool.json $(VERDICT_CASES)/pass.json
	! python3 scripts/handoff_verdict.py $(VERDICT_CASES)/standins.csv . $(VERDICT_CASES)/open_not_tool.json $(VERDICT_CASES)/pass.json
	! python3 scripts/handoff_verdict.py $(VERDICT_CASES)/standins.csv . $(VERDICT_CASES)/open_tool.json $(VERDICT_CASES)/fail.json
	! python3 scripts/handoff_verdict.py $(VERDICT_CASES)/standins_fail.csv . $(VERDICT_CASES)/open_tool.json $(VERDICT_CASES)/pass.json

# A die one grid step wider than release 1.0's must fail the outline compare.
outline-bad:
	printf 'UNITS DISTANCE MICRONS 2000 ;\nDIEAREA ( 0 0 ) ( 12384410 2476880 ) ;\n' > $(BUILD)/outline_bad.def
	! ( $(call outline-compare,$(BUILD)/outline_bad.def,$(RELEASE_1_0_TOP_OUTLINE)) )
	printf 'UNITS DISTANCE MICRONS 2000 ;\nDIEAREA ( 0 0 ) ( 12384400 2476880 ) ;\n' > $(BUILD)/outline_good.def
	$(call outline-compare,$(BUILD)/outline_good.def,$(RELEASE_1_0_TOP_OUTLINE))
