BUILD ?= build
FORMAL_BUILD := $(abspath $(BUILD)/formal)
BANK_BYPASS_CASE := tests/cases/bank_bypass
FORMAL_SECONDS ?= 3600

# Arguments: case folder, sby file, task. A proof that runs past its time
# fails.
define sby_task
	cd $(1) && timeout $(FORMAL_SECONDS) sby -f -d $(FORMAL_BUILD)/$(basename $(2))_$(3) $(2) $(3) > /dev/null 2>&1; \
	  status=$$?; grep -h -e 'summary:.*\(returned\|failed assertion\|unreached\)' -e 'DONE' \
	    $(FORMAL_BUILD)/$(basename $(2))_$(3)/logfile.txt; exit $$status
endef

.PHONY: proof-bank-bypass

# The wrong task must fail, and sby then reports it as expected. The reach
# task must hit every cover, so that the proof is not vacuous.
proof-bank-bypass:
	mkdir -p $(FORMAL_BUILD)
	$(call sby_task,$(BANK_BYPASS_CASE),bank_bypass.sby,prove)
	$(call sby_task,$(BANK_BYPASS_CASE),bank_bypass.sby,wrong)
	$(call sby_task,$(BANK_BYPASS_CASE),bank_bypass.sby,reach)
