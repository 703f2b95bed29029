# KIT DRC ON WINDOWS OF THE MERGED TOP
# Sign-off's two long extra decks do not end on the whole top. The kit's
# runner, unchanged, checks the merged GDS instead in overlapping windows,
# main and extra rules without density, DRC_WINDOWS_THREADS windows at a
# time on one thread each. Every rule of sign-off's own drc run must be in
# every window's report. Markers inside the kit's SRAMs are listed apart.
DRC_WINDOWS_DIR := $(TOP_BUILD)/drc_windows
DRC_WINDOWS_SIGNOFF := $(BUILD)/signoff/hcm_top/drc
DRC_WINDOWS_THREADS ?= 8
# Cores of a quarter of the die height
DRC_WINDOWS_CORE := 200,309.61
DRC_WINDOWS_CAP := 1800

DRC_WINDOWS_ARGS = $(TOP_RESULTS)/6_final.gds hcm_top $(DRC_WINDOWS_SIGNOFF) $(DRC_WINDOWS_DIR) \
  --core $(DRC_WINDOWS_CORE) --jobs $(DRC_WINDOWS_THREADS) --cap $(DRC_WINDOWS_CAP)

.PHONY: drc-windows-run drc-windows-top drc-windows-bad

# The windows run beside sign-off's own run of the top (make signoff) and are
# judged once both have ended, against the rules that sign-off's run declared.
drc-windows-run: $(TOP_RESULTS)/6_final.gds
	$(PYTHON_EXE) scripts/drc_windows.py $(DRC_WINDOWS_ARGS) --run-only

drc-windows-top:
	mkdir -p $(STANDIN_DIR)
	$(PYTHON_EXE) scripts/drc_windows.py $(DRC_WINDOWS_ARGS) --judge-only | tee $(STANDIN_DIR)/$@.txt; \
	  test $${PIPESTATUS[0]} -eq 0

# One 60 um window among the top-level cells of the north band must pass as
# it is. Its copy without the tie of one VDD rail must fail with LU.a, and
# its copy with a Metal2 sliver must fail with M2.a.
DRC_WINDOWS_BAD := $(BUILD)/drc_windows_bad
DRC_WINDOWS_BAD_CORE := 3300,1150,3360,1210
DRC_WINDOWS_BAD_RUN = --area $(DRC_WINDOWS_BAD_CORE) --core 60,60 --jobs 1 --cap 900

drc-windows-bad: $(TOP_RESULTS)/6_final.gds
	rm -rf $(DRC_WINDOWS_BAD) && mkdir -p $(DRC_WINDOWS_BAD)
	$(PYTHON_EXE) scripts/drc_windows.py $< hcm_top $(DRC_WINDOWS_SIGNOFF) $(DRC_WINDOWS_BAD)/good $(DRC_WINDOWS_BAD_RUN)
	$(PYTHON_EXE) tests/cases/drc_windows/spoil.py $(DRC_WINDOWS_BAD)/good/hcm_top_w000/hcm_top_w000.gds \
	  $(DRC_WINDOWS_BAD_CORE) $(DRC_WINDOWS_BAD)
	! $(PYTHON_EXE) scripts/drc_windows.py $(DRC_WINDOWS_BAD)/no_tie.gds hcm_top_w000 $(DRC_WINDOWS_SIGNOFF) \
	  $(DRC_WINDOWS_BAD)/no_tie $(DRC_WINDOWS_BAD_RUN)
	grep -q "^LU.a: " $(DRC_WINDOWS_BAD)/no_tie/summary.txt
	! $(PYTHON_EXE) scripts/drc_windows.py $(DRC_WINDOWS_BAD)/sliver.gds hcm_top_w000 $(DRC_WINDOWS_SIGNOFF) \
	  $(DRC_WINDOWS_BAD)/sliver $(DRC_WINDOWS_BAD_RUN)
	grep -q "^M2.a: " $(DRC_WINDOWS_BAD)/sliver/summary.txt
