# HAND-OFF
# What chip integration takes: the merged top GDS with its four partitions,
# the abstracts and timing views of both levels, the final netlists, the
# parasitics of each corner, the constraints and the top's pin order.
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

.PHONY: handoff

# The parasitics are sign-off's extraction of each corner, so the hand-off
# follows a whole sign-off run of both levels.
handoff: $(TOP_HANDOFF_VIEW_FILES) $(PART_VIEW_FILES) $(HANDOFF)/pins/hcm_top_pins.csv
	rm -rf $(addprefix $(HANDOFF)/,gds lef lib netlist spef sdc)
	mkdir -p $(addprefix $(HANDOFF)/,gds lef lib netlist spef sdc)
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
	cd $(HANDOFF) && find gds lef lib netlist spef sdc pins -type f ! -name "*.log" | sort | xargs sha256sum > manifest.txt
	cat $(HANDOFF)/manifest.txt
