# EXTRACTION RULES BY CORNER
# Sign-off extracts with the kit's nominal rules and times the slow corner
# with the capacitance times 1.12 and the fast one times 0.88. The flow's own
# extractions take copies of the rules scaled the same way, written here.
RCX_KIT_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
RCX_DIR := $(BUILD)/rcx
RCX_SCALE_slow := 1.12
RCX_SCALE_fast := 0.88
RCX_CORNER_RULES := $(RCX_DIR)/slow.rules $(RCX_DIR)/fast.rules

$(RCX_DIR)/%.rules: $(RCX_KIT_RULES) flow/scripts/rcx_rules.tcl
	mkdir -p $(@D)
	tclsh flow/scripts/rcx_rules.tcl $< $(RCX_SCALE_$*) $@
