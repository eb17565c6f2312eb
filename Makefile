# OLIVINE-RM build

SHELL := /bin/bash
.DEFAULT_GOAL := help

.PHONY: help
help:
	@echo "make synth       synthesize rm_part and olivine_rm"
	@echo "make equiv       prove each synthesized level equal to its RTL"
	@echo "make bench       run the testbench, every run"
	@echo "make lanes4      run the testbench against a 4-lane build"
	@echo "make model       run the protocol models (not in CI)"
	@echo "make bist-gates  memory BIST through the TAP on the final netlists"
	@echo "make place       floorplan and place both levels"
	@echo "make check       hold the placed layouts to the floorplan and scan targets"
	@echo "make views       build both levels to GDS and collect their hand-off views"
	@echo "make signoff     views, then sign-off of each level and the own checks"
	@echo "make ci          what CI runs"

include tools/synth.mk
include tools/equiv.mk
include tools/unit.mk
-include tools/sim.mk
-include tools/pnr.mk
-include tools/scan.mk
-include tools/bist.mk
-include model/model.mk
-include tools/ci.mk
-include tools/checks.mk
-include tools/views.mk

# CI steps
CI_OUT ?= build/ci
CI_BENCH_CHECKS ?= lock,design,bench,mutants
RM_PART_PLACED_DEF = build/pnr/rm_part/results/asap7/rm_part/base/3_place.def
RM_PART_PLACED_NETLIST = build/pnr/rm_part/results/asap7/rm_part/base/3_place.v

.PHONY: ci ci-bench ci-place ci-check ci-early-rm_part ci-early-olivine_rm ci-scan ci-reset ci-figures
ci-bench:
	signoff run signoff/olivine_rm.toml --only $(CI_BENCH_CHECKS) --out $(CI_OUT)/bench

ci-place: pnr-rm_part-place
	$(MAKE) --no-print-directory -o pnr-rm_part-place ci-placed-checks

ci-check:
	python3 scripts/check_floorplan.py rm_part --def $(RM_PART_PLACED_DEF) --config flow/rm_part/config.mk

ci-early-rm_part:
	signoff run signoff/rm_part.toml --early $(RM_PART_PLACED_DEF) --out $(CI_OUT)/early_rm_part

ci-early-olivine_rm: synth-olivine_rm
	signoff run signoff/olivine_rm.toml --early build/synth/olivine_rm/olivine_rm.v --out $(CI_OUT)/early_olivine_rm

# Scan chains of the placed partition, whose netlist the placed equivalence
# step writes, and the chain checks' bad cases
ci-scan:
	$(MAKE) --no-print-directory scan-chains-rm_part scan-shift-rm_part NETLIST=$(RM_PART_PLACED_NETLIST)
	$(MAKE) --no-print-directory scan-broken-chains scan-broken-shift-rm_part NETLIST=$(RM_PART_PLACED_NETLIST)

ci-reset:
	$(MAKE) --no-print-directory reset-x
	$(MAKE) --no-print-directory reset-x-selftest

ci-figures:
	$(MAKE) --no-print-directory figures
	$(MAKE) --no-print-directory figures-selftest

ci:
	.ci/run

# Sign-off of both levels, the partition first since the top's check of
# levels reads its run, then the own checks of the final layouts. Every
# step runs; the target fails if any did.
SIGNOFF_OWN_CHECKS ?= own-checks scan-shift-rm_part scan-shift-olivine_rm reset-x figures

.PHONY: signoff
signoff: views
	@status=0; \
	signoff run signoff/rm_part.toml || status=1; \
	signoff run signoff/olivine_rm.toml || status=1; \
	for target in $(SIGNOFF_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$target || { echo "own check $$target failed"; status=1; }; \
	done; \
	exit $$status
