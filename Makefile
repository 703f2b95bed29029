SHELL := /bin/bash
.DEFAULT_GOAL := help

export PROJECT_ROOT := $(CURDIR)
BUILD := build

# Tool bindings and stage recipes
-include tools/flow.mk
-include tools/sim.mk
-include tools/scan.mk
-include tools/power.mk

# Fragments by subject
-include mk/rc.mk
-include mk/bench.mk
-include mk/model.mk
-include mk/formal.mk
-include mk/flow_partition.mk
-include mk/flow_top.mk
-include mk/signoff.mk
-include mk/drc_windows.mk
-include mk/handoff.mk
-include mk/power.mk
-include mk/gating.mk

.PHONY: help ci

help:
	@echo "make ci                 checks that run on every landing"
	@echo "make bench              every testbench run on the RTL"
	@echo "make bench-one-lane     latency runs on a one-lane build"
	@echo "make model              protocol model checks (outside CI)"
	@echo "make proof-bank-bypass  proof of the bank bypass, its wrong property and its covers"
	@echo "make place-partition    partition through global placement"
	@echo "make place-top          top through global placement"
	@echo "make signoff            every level to GDS, sign-off and own checks (outside CI)"
	@echo "make antenna-top        the kit's antenna deck on the merged top GDS"
	@echo "make drc-extra-top      the kit's extra DRC rules on the top, once on the final layout"
	@echo "make drc-windows-run    the kit's DRC decks on overlapping windows of the merged top GDS"
	@echo "make drc-windows-top    judges those windows against sign-off's rule list (after make signoff)"
	@echo "make handoff            hand-off views of both levels, after make signoff"
	@echo "make pin-orders         pin orders of both levels against the committed copies in pins/"
	@echo "make gating-checks      benches with the checks of every clock gate bound into the RTL"
	@echo "make power-breakdown    sign-off's power of both levels by group and unit (after make signoff)"

ci:
	bash scripts/ci_steps.sh
