# POWER BREAKDOWN
# Sign-off's instance power of each level, grouped by macro, clock network,
# register, repair buffer and logic, and by unit, next to sign-off's own
# figures. It reads a finished sign-off run and the level's final DEF.
# Another build, such as a release's, is read by setting POWER_SIGNOFF and
# POWER_RESULTS_ROOT on the command line.
POWER_SIGNOFF ?= $(BUILD)/signoff
POWER_RESULTS_ROOT ?= $(BUILD)
POWER_LIBERTY ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
POWER_OUT ?= $(BUILD)/power
POWER_LEVELS := hcm_partition hcm_top

# $(call power-breakdown,SIGNOFF_DIR,DEF,LEVEL,REPORT)
define power-breakdown
python3 scripts/power_breakdown.py --signoff $(1) --def $(2) --liberty $(POWER_LIBERTY) --level $(3) --out $(4)
endef

.PHONY: power-breakdown power-breakdown-bad

power-breakdown:
	mkdir -p $(POWER_OUT)
	status=0; \
	for level in $(POWER_LEVELS); do \
	  $(call power-breakdown,$(POWER_SIGNOFF)/$$level,$(POWER_RESULTS_ROOT)/$$level/results/6_final.def,$$level,$(POWER_OUT)/breakdown_$$level.txt) \
	    --csv $(POWER_OUT)/breakdown_$$level.csv > /dev/null || status=1; \
	  grep "^POWER BREAKDOWN" $(POWER_OUT)/breakdown_$$level.txt | sed "s|^|$$level: |"; \
	done; \
	exit $$status

# BAD INPUTS
# Each bad case is the good case with one fault put in. Every one of them
# must end in a FAIL line and a non-zero exit, and the good case must pass.
POWER_CASES := tests/cases/power_breakdown
POWER_BAD := $(BUILD)/power_breakdown/cases
POWER_BAD_CASES := truncated missing_rows columns word scaled regrouped no_activity no_figures activity_line \
  no_clock_net

power-breakdown-bad:
	rm -rf $(POWER_BAD) && mkdir -p $(POWER_BAD)
	for case in good $(POWER_BAD_CASES); do \
	  cp -r $(POWER_CASES)/good $(POWER_BAD)/$$case && cp $(POWER_CASES)/6_final.def $(POWER_BAD)/$$case/ || exit 1; \
	done
	head -c -9 $(POWER_CASES)/good/power/instances.tsv > $(POWER_BAD)/truncated/power/instances.tsv
	head -n -2 $(POWER_CASES)/good/power/instances.tsv > $(POWER_BAD)/missing_rows/power/instances.tsv
	awk -F'\t' -v OFS='\t' 'NR == 6 { NF = 5 } { print }' \
	  $(POWER_CASES)/good/power/instances.tsv > $(POWER_BAD)/columns/power/instances.tsv
	awk -F'\t' -v OFS='\t' 'NR == 7 { $$4 = "n/a" } { print }' \
	  $(POWER_CASES)/good/power/instances.tsv > $(POWER_BAD)/word/power/instances.tsv
	awk -F'\t' -v OFS='\t' '$$2 ~ /^RM_/ { for (i = 3; i <= 6; i++) $$i = 2 * $$i } { print }' \
	  $(POWER_CASES)/good/power/instances.tsv > $(POWER_BAD)/scaled/power/instances.tsv
	# The regrouped case moves the clock buffer's power into combinational_power_mw,
	# as if sign-off had grouped it differently, and keeps the total.
	sed -e 's/"clock_power_mw": .*/"clock_power_mw": 0.0,/' -e 's/"combinational_power_mw": .*/"combinational_power_mw": 0.3689006002,/' \
	  $(POWER_CASES)/good/report.json > $(POWER_BAD)/regrouped/report.json
	rm $(POWER_BAD)/no_activity/activity/activity.tcl
	grep -v 'power_mw"' $(POWER_CASES)/good/report.json > $(POWER_BAD)/no_figures/report.json
	sed '9s/ [0-9.e+]*}$$/}/' $(POWER_CASES)/good/activity/activity.tcl > $(POWER_BAD)/activity_line/activity/activity.tcl
	sed 's/+ USE CLOCK/+ USE SIGNAL/' $(POWER_CASES)/6_final.def > $(POWER_BAD)/no_clock_net/6_final.def
	$(call power-breakdown,$(POWER_BAD)/good,$(POWER_BAD)/good/6_final.def,tiny_level,$(POWER_BAD)/good.txt) > /dev/null
	grep -x "POWER BREAKDOWN PASS" $(POWER_BAD)/good.txt
	for case in $(POWER_BAD_CASES); do \
	  if $(call power-breakdown,$(POWER_BAD)/$$case,$(POWER_BAD)/$$case/6_final.def,tiny_level,$(POWER_BAD)/$$case.txt) > /dev/null; then \
	    echo "$$case: passed, but it must fail"; exit 1; \
	  fi; \
	  grep -q "^POWER BREAKDOWN FAIL: " $(POWER_BAD)/$$case.txt || { echo "$$case: no FAIL line"; exit 1; }; \
	  grep -m 1 "^POWER BREAKDOWN FAIL: " $(POWER_BAD)/$$case.txt | sed "s|^|$$case: |"; \
	  ! grep -q "POWER BREAKDOWN PASS" $(POWER_BAD)/$$case.txt || { echo "$$case: PASS printed"; exit 1; }; \
	done
