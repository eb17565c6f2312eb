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
	@echo "make bumps       write the top's bump feed points into its sign-off configuration"
	@echo "make pictures    pictures of both final layouts and the top's IR drop"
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
-include tools/account.mk

# CI steps
CI_OUT ?= build/ci
CI_BENCH_CHECKS ?= lock,design,bench,coverage,mutants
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
# step runs; the target fails if any did. SIGNOFF_FLAGS=--release applies
# the release bars; each level's output is kept in build/signoff-runs.
SIGNOFF_OWN_CHECKS ?= own-checks scan-shift-rm_part scan-shift-olivine_rm reset-x figures
SIGNOFF_JOBS ?= 14
SIGNOFF_FLAGS ?=

.PHONY: signoff
# Bump feed points of the top's grid, written into its sign-off
# configuration, which is committed with them
.PHONY: bumps
bumps:
	python3 scripts/bumps.py --def build/pnr/olivine_rm/results/asap7/olivine_rm/base/2_floorplan.def \
	  --update signoff/olivine_rm.toml > /dev/null

signoff: views
	@status=0; \
	mkdir -p build/signoff-runs; \
	for level in rm_part olivine_rm; do \
	  signoff run signoff/$$level.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > build/signoff-runs/$$level.log 2>&1 \
	    || status=1; \
	  tail -3 build/signoff-runs/$$level.log; \
	done; \
	for target in $(SIGNOFF_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$target || { echo "own check $$target failed"; status=1; }; \
	done; \
	exit $$status

# Pictures of each level's final layout and of the top's static IR drop, with
# a page of captions that names the run of each level
PICTURES_DIR ?= build/pictures
PICTURES_WIDTH ?= 1200
PICTURES_RESOLUTION ?= 0.1
PICTURES_THREADS ?= 2
PICTURES_DEF_rm_part ?= build/signoff/rm_part/layout/final.def
PICTURES_DEF_olivine_rm ?= build/signoff/olivine_rm/layout/final.def
PICTURES_LEFS_olivine_rm ?= build/pnr/rm_part/views/rm_part.lef
PICTURES_IR ?= build/signoff/olivine_rm/ir/VDD.voltage.csv
PICTURES_MAX_BYTES ?= 300000
PICTURES_PYTHON ?= $(or $(PYTHON_EXE),python3)
# The pictures name the level's last routed layout in the runs table, since
# trials at global route may follow it there
pictures_last_run = $(shell awk -F, '$$2 == "$(1)" && $$4 == "final" { run = $$1 } END { print run }' runs/runs.csv)
PICTURES_RUN_rm_part ?= $(call pictures_last_run,rm_part)
PICTURES_RUN_olivine_rm ?= $(call pictures_last_run,olivine_rm)

.PHONY: pictures pictures-rm_part pictures-olivine_rm pictures-ir

define pictures_level
pictures-$(1):
	@mkdir -p $(PICTURES_DIR)/full
	@test -f $(PICTURES_DEF_$(1)) || { echo "FAIL  missing $(PICTURES_DEF_$(1))"; exit 1; }
	@echo "pictures of $(1) from $(PICTURES_DEF_$(1))"
	QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) PICTURE_DEF=$(PICTURES_DEF_$(1)) \
	  PICTURE_LEFS="$(PICTURES_LEFS_$(1))" PICTURE_RESOLUTION=$(PICTURES_RESOLUTION) \
	  PICTURE_WIDTH=$(PICTURES_WIDTH) PICTURE_PREFIX=$(PICTURES_DIR)/full/$(1) timeout 1800 openroad -exit -no_init -threads $(PICTURES_THREADS) scripts/layout_pictures.tcl \
	  > $(PICTURES_DIR)/full/$(1).log 2>&1 || { tail -5 $(PICTURES_DIR)/full/$(1).log; exit 1; }
	$(PICTURES_PYTHON) scripts/shrink_png.py $(PICTURES_DIR)/full/$(1)_cells.png $(PICTURES_DIR)/$(1)_cells.png \
	  $(PICTURES_WIDTH) --stretch
	$(PICTURES_PYTHON) scripts/shrink_png.py $(PICTURES_DIR)/full/$(1)_congestion.png \
	  $(PICTURES_DIR)/$(1)_congestion.png $(PICTURES_WIDTH)
	$(PICTURES_PYTHON) scripts/shrink_png.py $(PICTURES_DIR)/full/$(1)_grid.png $(PICTURES_DIR)/$(1)_grid.png \
	  $(PICTURES_WIDTH)
endef
$(eval $(call pictures_level,rm_part))
$(eval $(call pictures_level,olivine_rm))

pictures-ir:
	@mkdir -p $(PICTURES_DIR)
	$(PICTURES_PYTHON) scripts/ir_map.py $(PICTURES_IR) $(PICTURES_DIR)/olivine_rm_ir.png --width $(PICTURES_WIDTH)

define PICTURES_RST
.. Generated by make pictures from the final layouts of rm_part
.. ($(PICTURES_RUN_rm_part)) and olivine_rm ($(PICTURES_RUN_olivine_rm)).

Layout pictures
===============

.. figure:: olivine_rm_cells.png
   :width: 100%

   Placed cells and macros of the top, run $(PICTURES_RUN_olivine_rm).

.. figure:: olivine_rm_congestion.png
   :width: 100%

   Routing congestion of the top estimated from its nets' pins, run
   $(PICTURES_RUN_olivine_rm).

.. figure:: olivine_rm_grid.png
   :width: 100%

   Supply grid of the top on M5 to M9, run $(PICTURES_RUN_olivine_rm).

.. figure:: olivine_rm_ir.png
   :width: 100%

   Static drop on VDD of the top from the sign-off analysis of run
   $(PICTURES_RUN_olivine_rm), the worst node in each pixel. The voltage
   file gives each partition and register file one node, shown as a small
   square in its grey outline.

.. figure:: rm_part_cells.png
   :width: 100%

   Placed cells and macros of the partition, run $(PICTURES_RUN_rm_part).

.. figure:: rm_part_congestion.png
   :width: 100%

   Routing congestion of the partition estimated from its nets' pins, run
   $(PICTURES_RUN_rm_part).

.. figure:: rm_part_grid.png
   :width: 100%

   Supply grid of the partition on M5 to M9, run $(PICTURES_RUN_rm_part).
endef

pictures: export PICTURES_CAPTIONS = $(PICTURES_RST)
pictures: pictures-rm_part pictures-olivine_rm pictures-ir
	@printf '%s\n' "$$PICTURES_CAPTIONS" > $(PICTURES_DIR)/pictures.rst
	@$(MAKE) --no-print-directory pictures-size

# Hold every picture to the size limit
PICTURES_NAMES = $(foreach level,olivine_rm rm_part,$(level)_cells $(level)_congestion $(level)_grid) olivine_rm_ir

.PHONY: pictures-size
pictures-size:
	@status=0; \
	for name in $(PICTURES_NAMES); do \
	  picture=$(PICTURES_DIR)/$$name.png; \
	  if [ ! -f $$picture ]; then \
	    echo "FAIL  missing $$picture"; status=1; \
	    continue; \
	  fi; \
	  bytes=$$(stat -c %s $$picture); \
	  if [ $$bytes -gt $(PICTURES_MAX_BYTES) ]; then \
	    echo "FAIL  $$picture has $$bytes bytes, limit $(PICTURES_MAX_BYTES)"; status=1; \
	  else \
	    echo "ok    $$picture, $$bytes bytes"; \
	  fi; \
	done; \
	exit $$status
