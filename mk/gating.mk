BUILD ?= build
GATING_BUILD := $(BUILD)/gating_checks
GATING_BAD := $(GATING_BUILD)/bad
GATING_CASE := tests/cases/gating_checks
GATING_FILES := verif/hcm_gating_checks.sv verif/hcm_access_checks.sv

# The testbench's initial block compiles to one large function that takes
# the C++ compiler six minutes at -O1 and under one at -O0, while every run
# below takes seconds either way.
GATING_VERILATOR_FLAGS = $(BENCH_VERILATOR_FLAGS) -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0"

GATING_RUNS := test=workload test=conflict test=random,seed=1 test=config test=reset
GATING_ONE_LANE_RUNS := test=workload test=burst
GATING_PARTITION_RUNS := test=bypass test=readback

# Names printed by the checkers with +gating_report, one for each held register group
GATING_GROUPS := lane.bank lane.compare lane.distance lane.score \
                 scheduler.word scheduler.probe scheduler.lane sequencer.hit \
                 insert.input insert.insert resolver.ranking resolver.hit bank.read \
                 fields.bank fields.compare fields.distance fields.score
GATING_TOP_GROUPS := $(GATING_GROUPS) station.col station.ind

# Arguments: folder, extra flags, top module, RTL files, bench files
define gating_build
	mkdir -p $(1)
	verilator $(GATING_VERILATOR_FLAGS) $(2) --top-module $(3) --Mdir $(1)/obj -o bench \
	  $(4) $(BENCH_MODELS) $(5) $(GATING_FILES) > $(1)/build.log 2>&1 || { tail -n 30 $(1)/build.log; exit 1; }
endef

# Arguments: folder, runs, register groups. Every run must pass its bench with no check
# failing, and every register group must have been checked in one of the
# runs, since a bind to a module that is not there is silently dropped.
define gating_runs
	@failed=0; \
	for run in $(2); do \
	  args=$$(echo "$$run" | tr ',' '\n' | sed 's/^/+/' | tr '\n' ' '); \
	  log=$(1)/run.$$run.log; \
	  timeout 300 $(1)/obj/bench $$args +period_ns=$(BENCH_PERIOD_NS) +gating_report > $$log 2>&1; \
	  verdict=$$(grep -v -e '^FIGURE ' -e '^- ' -e '^GATING CHECKS ' $$log | grep -v '^\s*$$' | tail -n 1); \
	  seconds=$$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' $$log); \
	  uses=$$(awk '/^GATING CHECKS /{sum += $$4} END{print sum + 0}' $$log); \
	  if [ "$$verdict" = "BENCH PASS" ] && [ "$$uses" -gt 0 ] \
	     && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'GATING CHECK FAIL' $$log; then \
	    echo "pass  $$run  $${seconds} s  $$uses uses checked"; \
	  else \
	    echo "FAIL  $$run  ($$log)"; \
	    grep -m 5 -e 'GATING CHECK FAIL' -e 'BENCH ERROR' -e '%Error' -e 'BENCH FAIL' $$log; failed=1; \
	  fi; \
	done; \
	for group in $(3); do \
	  uses=$$(cat $(foreach run,$(2),$(1)/run.$(run).log) \
	    | awk -v group=$$group '/^GATING CHECKS / && $$3 == group {sum += $$4} END{print sum + 0}'); \
	  if [ "$$uses" -gt 0 ]; then echo "      $$group  $$uses uses"; \
	  else echo "FAIL  $$group never checked in $(1)"; failed=1; fi; \
	done; \
	exit $$failed
endef

# Arguments: folder, sed file. The copy must differ from the RTL in one line
# for each edit, so that an edit whose pattern no longer matches is noticed.
define gating_variant
	rm -rf $(1)
	mkdir -p $(1)
	cp -r rtl $(1)/rtl
	sed -i -f $(2) $(1)/rtl/partition/*.sv $(1)/rtl/top/*.sv
	@edits=$$(grep -c '^s' $(2)); changed=$$(diff -r rtl $(1)/rtl | grep -c '^>'); \
	  if [ "$$changed" -ne "$$edits" ]; then echo "FAIL  $(2) changed $$changed lines for $$edits edits"; exit 1; fi
	$(call gating_build,$(1),+define+HCM_PARTITION_PORTS,hcm_tb,$(patsubst rtl/%,$(1)/rtl/%,$(BENCH_RTL)),$(BENCH_FILES))
endef

.PHONY: gating-checks gating-checks-bad

gating-checks:
	$(call gating_build,$(GATING_BUILD)/two_lane,+define+HCM_PARTITION_PORTS,hcm_tb,$(BENCH_RTL),$(BENCH_FILES))
	$(call gating_runs,$(GATING_BUILD)/two_lane,$(GATING_RUNS),$(GATING_TOP_GROUPS))
	$(call gating_build,$(GATING_BUILD)/partition,,hcm_partition_tb,$(BENCH_RTL),$(PARTITION_BENCH_FILES))
	$(call gating_runs,$(GATING_BUILD)/partition,$(GATING_PARTITION_RUNS),$(GATING_GROUPS))
	$(call gating_build,$(GATING_BUILD)/one_lane,+define+HCM_ONE_LANE +define+HCM_PARTITION_PORTS,hcm_tb,$(BENCH_RTL),$(BENCH_FILES))
	$(call gating_runs,$(GATING_BUILD)/one_lane,$(GATING_ONE_LANE_RUNS),$(GATING_TOP_GROUPS))

# Gates that miss loads must be reported by name, and the same gates held
# open must pass, since a load the design does not need is harmless. The
# narrowed copy also lets a configuration packet run a second time from a
# state other than idle, which changes no output but must be reported. The
# error limit is raised so that the run reports every register that fails.
gating-checks-bad:
	$(call gating_variant,$(GATING_BAD)/closed,$(GATING_CASE)/close_gates.sed)
	-timeout 300 $(GATING_BAD)/closed/obj/bench +test=workload +period_ns=$(BENCH_PERIOD_NS) \
	  +verilator+error+limit+1000000 > $(GATING_BAD)/closed/run.log 2>&1
	sed -n 's/.*GATING CHECK FAIL: \([a-z_]*\).*/\1/p' $(GATING_BAD)/closed/run.log | sort -u \
	  > $(GATING_BAD)/closed/fails.txt
	@echo "closed gates: $$(grep -c 'GATING CHECK FAIL' $(GATING_BAD)/closed/run.log) failing checks," \
	  "bench verdict: $$(grep -m 1 -e '^BENCH PASS' -e '^BENCH FAIL' $(GATING_BAD)/closed/run.log)"
	grep -m 1 'GATING CHECK FAIL' $(GATING_BAD)/closed/run.log
	grep -m 1 'ACCESS CHECK FAIL' $(GATING_BAD)/closed/run.log
	diff $(GATING_CASE)/expected_fails.txt $(GATING_BAD)/closed/fails.txt
	$(call gating_variant,$(GATING_BAD)/open,$(GATING_CASE)/open_gates.sed)
	$(call gating_runs,$(GATING_BAD)/open,test=workload,$(GATING_TOP_GROUPS))
