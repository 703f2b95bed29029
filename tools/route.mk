# PARTITION ROUTE TRIAL
# Use with the project's Makefile: make -f Makefile -f tools/route.mk grt-partition-trial
# The placed partition is copied, so that the placement results stay untouched.
ROUTE_BUILD ?= $(BUILD)/route_part
ROUTE_RESULTS := $(ROUTE_BUILD)/results
ROUTE_CONFIG := flow/hcm_partition/route.mk

.PHONY: cts-partition-trial grt-partition-trial drt-partition-trial

$(ROUTE_RESULTS)/3_place.odb: $(PART_RESULTS)/3_place.odb
	mkdir -p $(ROUTE_RESULTS)
	cp -p $(PART_RESULTS)/1_2_yosys.v $(PART_RESULTS)/1_2_yosys.sdc $(ROUTE_RESULTS)/
	cp -p $(PART_RESULTS)/2_floorplan.sdc $(ROUTE_RESULTS)/3_place.sdc
	cp -p $< $@

cts-partition-trial: $(ROUTE_RESULTS)/3_place.odb
	$(call flow-stages,$(ROUTE_CONFIG),$(ROUTE_BUILD),do-cts)
	grep -A12 "^SRAM clock pins" $(ROUTE_BUILD)/logs/4_1_cts.log | grep -E "SRAM|offset|register clock"

grt-partition-trial: cts-partition-trial
	$(call flow-stages,$(ROUTE_CONFIG),$(ROUTE_BUILD),do-grt)
	grep -E "GRT-0096|^Total|port diodes|ANT-000" $(ROUTE_BUILD)/logs/5_1_grt.log
	$(call flow-def,$(ROUTE_RESULTS)/5_1_grt.odb,$(ROUTE_RESULTS)/5_1_grt.def)

# Detailed routing goes on from the last global route and does not redo it.
drt-partition-trial:
	test -f $(ROUTE_RESULTS)/5_1_grt.odb
	$(call flow-stages,$(ROUTE_CONFIG),$(ROUTE_BUILD),do-5_2_route)
	grep -E "DRT-0199|Number of violations|antenna" $(ROUTE_BUILD)/logs/5_2_route.log | tail -5
