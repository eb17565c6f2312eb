# OLIVINE-RM build

SHELL := /bin/bash
.DEFAULT_GOAL := help

.PHONY: help
help:
	@echo "make synth       synthesize rm_part and olivine_rm"
	@echo "make eqcheck     prove each synthesized level equal to its RTL"
	@echo "make bench       run the testbench, every run"
	@echo "make lanes4      run the testbench against a 4-lane build"
	@echo "make model       run the protocol models (not in CI)"
	@echo "make place       floorplan and place both levels"
	@echo "make check       hold the placed layouts to the floorplan and scan targets"
	@echo "make ci          what CI runs"

include tools/synth.mk
include tools/eqcheck.mk
-include tools/sim.mk
-include tools/pnr.mk
-include model/model.mk
