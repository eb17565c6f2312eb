# Synthesis with gatesyn
#
# make synth                both levels
# make synth-rm_part        one level; SYNTH_LANES=4 SYNTH_DIR=build/synth/lanes4 tries another size

SYNTH_MK := $(lastword $(MAKEFILE_LIST))
SYNTH_DIR ?= build/synth
SYNTH_VT ?= RVT LVT
SYNTH_LANES ?=
FLOW_HOME ?= /opt/orfs/flow
KIT_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
KIT_MACRO_LIBS := $(KIT_LIB_DIR)/fakeram_256x64.lib $(KIT_LIB_DIR)/fakeregfile_128x64.lib

# Slow-corner timing view of the placed partition, once the flow has written it
RM_PART_LIB ?= build/pnr/rm_part/views/rm_part_slow.lib

design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

# Level settings: files, constraints, macro views, black boxes, resets, parameters
rm_part_FILES = $(call design_files,designs/rm_part.json)
rm_part_SDC := constraints/rm_part_func.sdc
rm_part_LAYOUT_SDC := constraints/rm_part_layout.sdc
rm_part_MACRO_LIBS := $(KIT_MACRO_LIBS)
rm_part_BLACKBOXES :=
rm_part_RESETS := rst
rm_part_PARAMS := $(if $(SYNTH_LANES),LANES=$(SYNTH_LANES))

olivine_rm_FILES = $(call design_files,design.json)
olivine_rm_SDC := constraints/olivine_rm_func.sdc
olivine_rm_LAYOUT_SDC := constraints/olivine_rm_layout.sdc
olivine_rm_MACRO_LIBS := $(KIT_MACRO_LIBS) $(wildcard $(RM_PART_LIB))
olivine_rm_BLACKBOXES := rm_part
olivine_rm_RESETS := rst_n reg_rst_n trst_n
olivine_rm_PARAMS :=

SYNTH_LEVELS := rm_part olivine_rm

.PHONY: synth $(addprefix synth-,$(SYNTH_LEVELS)) synth-always
synth: $(addprefix synth-,$(SYNTH_LEVELS))

synth-always:

# Rebuild a level only when the content of its inputs changes. The stamp is
# rewritten on every call but keeps its date while its hash stays the same.
# The layout gets the level's layout constraints, with the functional file
# that they source written in, since the flow reads a copy from elsewhere.
define synth_level
synth-$(1): $(SYNTH_DIR)/$(1)/$(1).v $(SYNTH_DIR)/$(1)/$(1).sdc

$(SYNTH_DIR)/$(1)/inputs.sha256: synth-always
	@mkdir -p $$(@D)
	@{ echo "vt $(SYNTH_VT) params $$($(1)_PARAMS) boxes $$($(1)_BLACKBOXES) resets $$($(1)_RESETS)"; \
	   sha256sum $$($(1)_FILES) $$($(1)_SDC) $$($(1)_MACRO_LIBS) tools/synth.tcl $(SYNTH_MK); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "synthesis inputs of $(1) changed"; fi

$(SYNTH_DIR)/$(1)/$(1).v: $(SYNTH_DIR)/$(1)/inputs.sha256
	@echo "synthesizing $(1)"
	SYNTH_TOP=$(1) SYNTH_OUT=$(SYNTH_DIR)/$(1) SYNTH_VT="$(SYNTH_VT)" \
	SYNTH_FILES="$$($(1)_FILES)" SYNTH_SDC=$$($(1)_SDC) \
	SYNTH_MACRO_LIBS="$$($(1)_MACRO_LIBS)" SYNTH_BLACKBOXES="$$($(1)_BLACKBOXES)" \
	SYNTH_RESETS="$$($(1)_RESETS)" SYNTH_PARAMS="$$($(1)_PARAMS)" \
	gatesyn tools/synth.tcl 2>&1 | tee $(SYNTH_DIR)/$(1)/synth.log
	@if grep 'SDC-002' $(SYNTH_DIR)/$(1)/synth.log; then echo "constraints of $(1) do not all apply"; rm $$@; exit 1; fi
	@cat $(SYNTH_DIR)/$(1)/counts.txt

$(SYNTH_DIR)/$(1)/$(1).sdc: $$($(1)_LAYOUT_SDC) $$($(1)_SDC)
	@mkdir -p $$(@D)
	@echo "layout constraints of $(1) from $$($(1)_LAYOUT_SDC)"
	@awk -v functional=$$($(1)_SDC) -v name=$$(notdir $$($(1)_SDC)) ' \
	  $$$$1 == "source" && index($$$$0, name) { while ((getline line < functional) > 0) print line; sourced++; next } \
	  { print } \
	  END { if (sourced != 1) { print FILENAME ": expected one source of " name ", found " sourced + 0 > "/dev/stderr"; exit 1 } }' \
	  $$< > $$@.new || { rm -f $$@.new; exit 1; }
	@mv $$@.new $$@
endef

$(foreach level,$(SYNTH_LEVELS),$(eval $(call synth_level,$(level))))

# Keep the log on screen without losing the tool's exit status
$(foreach level,$(SYNTH_LEVELS),$(SYNTH_DIR)/$(level)/$(level).v): SHELL := /bin/bash
$(foreach level,$(SYNTH_LEVELS),$(SYNTH_DIR)/$(level)/$(level).v): .SHELLFLAGS := -o pipefail -c
