# Place and route with laypnr

PNR_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PNR_EXE     := /usr/local/bin/laypnr
PNR_THREADS ?= 8
FLOW_HOME   ?= /opt/orfs/flow

# Synthesis outputs; a trial netlist can be given on the command line. The
# paths are the synthesis include's own targets, so that a changed layout
# constraint file is copied again before the layout starts.
PNR_NETLIST_rm_part    ?= build/synth/rm_part/rm_part.v
PNR_SDC_rm_part        ?= build/synth/rm_part/rm_part.sdc
PNR_NETLIST_olivine_rm ?= build/synth/olivine_rm/olivine_rm.v
PNR_SDC_olivine_rm     ?= build/synth/olivine_rm/olivine_rm.sdc

pnr_work    = $(PNR_ROOT)/build/pnr/$(1)
PNR_VARIANT_rm_part    ?= base
PNR_VARIANT_olivine_rm ?= base
pnr_results = $(call pnr_work,$(1))/results/asap7/$(1)/$(PNR_VARIANT_$(1))
pnr_logs    = $(call pnr_work,$(1))/logs/asap7/$(1)/$(PNR_VARIANT_$(1))
pnr_objects = $(call pnr_work,$(1))/objects/asap7/$(1)/$(PNR_VARIANT_$(1))
PNR_PART_VIEWS = $(call pnr_work,rm_part)/views

# Settings, hooks and views restart a level by their content (see the
# restart rule). The flow is told that they are old, or it would restart
# its steps whenever one of them is written again.
pnr_followed = $(sort $(wildcard $(PNR_ROOT)/flow/common/* $(PNR_ROOT)/flow/$(1)/*)) $(PNR_VIEWS_$(1)) \
  $(PNR_ROOT)/tools/pnr_grt.tcl

# The flow's own synthesis step is skipped: its two outputs are copied in
# and named to make as up to date. The layout constraints are passed once
# more under a name of their own, since the flow drops SDC_FILE after
# synthesis and the clock tree hook reads them again.
pnr_flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  $(PNR_TOOL_HOOKS_$(1)) \
  DESIGN_CONFIG=$(PNR_ROOT)/flow/$(1)/config.mk \
  WORK_HOME=$(call pnr_work,$(1)) \
  OPENROAD_EXE=$(PNR_EXE) \
  NUM_CORES=$(PNR_THREADS) \
  FLOW_VARIANT=$(PNR_VARIANT_$(1)) \
  SYNTH_NETLIST_FILES=$(abspath $(PNR_NETLIST_$(1))) \
  VERILOG_FILES=$(abspath $(PNR_NETLIST_$(1))) \
  SDC_FILE=$(abspath $(PNR_SDC_$(1))) \
  LAYOUT_SDC_FILE=$(abspath $(PNR_SDC_$(1))) \
  -o $(call pnr_results,$(1))/1_2_yosys.v \
  -o $(call pnr_results,$(1))/1_2_yosys.sdc \
  $(addprefix -o ,$(call pnr_followed,$(1)))

pnr_def = ODB_FILE=$(call pnr_results,$(1))/$(2).odb DEF_FILE=$(call pnr_results,$(1))/$(2).def \
  $(PNR_EXE) -exit -no_init -threads $(PNR_THREADS) $(FLOW_HOME)/scripts/write_def.tcl

# laypnr's own settings, as hooks of their own. The top's nets into and
# over the partitions get no noise cures.
PNR_TOOL_HOOKS_olivine_rm = PRE_GLOBAL_ROUTE_TCL=$(PNR_ROOT)/tools/pnr_grt.tcl

# Files that hooks source, by the first stage that reads them
PNR_SOURCED = floorplan=$(PNR_ROOT)/flow/common/pin_spread.tcl floorplan=$(PNR_ROOT)/flow/common/pdn_pads.tcl \
  floorplan=$(PNR_ROOT)/flow/common/pin_access.tcl cts=$(PNR_ROOT)/flow/common/figures.tcl
PNR_SOURCED_olivine_rm = fill=$(PNR_ROOT)/flow/olivine_rm/route_shorts.tcl cts=$(PNR_ROOT)/flow/olivine_rm/clock_balance.tcl

# The partition's abstract and corner views feed the top
PNR_VIEWS_rm_part    :=
PNR_VIEWS_olivine_rm  = $(PNR_PART_VIEWS)/rm_part.lef $(PNR_PART_VIEWS)/rm_part_slow.lib \
  $(PNR_PART_VIEWS)/rm_part_fast.lib

# The top is synthesized against the routed partition's slow view, which
# synthesis finds only if it exists when make reads the makefiles. So the
# top's netlist is made in a make of its own once the views are built; the
# copy into the flow is made again only when its content changes.
PNR_NETLIST_PREREQS_rm_part    = $(PNR_NETLIST_rm_part) $(PNR_SDC_rm_part)
PNR_NETLIST_PREREQS_olivine_rm = pnr-olivine_rm-synth

.PHONY: pnr-olivine_rm-synth
pnr-olivine_rm-synth: pnr-rm_part-views
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(PNR_NETLIST_olivine_rm) $(PNR_SDC_olivine_rm)

define pnr_level
.PHONY: pnr-$(1)-netlist pnr-$(1)-restart pnr-$(1)-floorplan pnr-$(1)-place pnr-$(1)-placed-route \
  pnr-$(1)-cts pnr-$(1)-grt pnr-$(1)-route pnr-$(1)-final pnr-$(1)-gds pnr-$(1)-image pnr-$(1)-power pnr-$(1)-clean

pnr-$(1)-netlist: $(call pnr_results,$(1))/1_2_yosys.v

$(call pnr_results,$(1))/1_2_yosys.v: $(PNR_NETLIST_PREREQS_$(1))
	mkdir -p $$(@D)
	if ! cmp -s $(PNR_NETLIST_$(1)) $$@ || ! cmp -s $(PNR_SDC_$(1)) $(call pnr_results,$(1))/1_2_yosys.sdc; then \
	  cp $(PNR_NETLIST_$(1)) $$@ && \
	  cp $(PNR_SDC_$(1)) $(call pnr_results,$(1))/1_2_yosys.sdc && \
	  rm -f $(call pnr_results,$(1))/1_synth.odb; fi

# A change in the content of a setting, or of a hook or view that a
# setting names, restarts the level at the first stage that reads it: the
# results that start that stage are removed, and the flow's own date rules
# run the stages after it. The hashes are kept beside the results, so a
# file written again unchanged restarts nothing.
pnr-$(1)-restart: pnr-$(1)-netlist
	@mkdir -p $(call pnr_results,$(1))
	@$(call pnr_flow,$(1)) vars > /dev/null
	@python3 $(PNR_ROOT)/flow/common/restart.py $(call pnr_objects,$(1))/vars.sh \
	  $(call pnr_results,$(1)) $(PNR_ROOT) $(addprefix --extra ,$(PNR_SOURCED) $(PNR_SOURCED_$(1)))

pnr-$(1)-floorplan: pnr-$(1)-restart
	$(call pnr_flow,$(1)) floorplan
	$(call pnr_def,$(1),2_floorplan)

pnr-$(1)-place: pnr-$(1)-floorplan
	$(call pnr_flow,$(1)) place
	$(call pnr_def,$(1),3_place)

# A first global route of the placement, with the planned cuts
pnr-$(1)-placed-route: pnr-$(1)-place
	$(call pnr_flow,$(1)) run RUN_SCRIPT=$(PNR_ROOT)/flow/common/placed_route.tcl RUN_LOG_NAME_STEM=3_7_placed_route
	$(call pnr_def,$(1),3_7_placed_route)

pnr-$(1)-cts: pnr-$(1)-place
	$(call pnr_flow,$(1)) cts

pnr-$(1)-grt: pnr-$(1)-cts
	$(call pnr_flow,$(1)) grt

pnr-$(1)-route: pnr-$(1)-grt
	$(call pnr_flow,$(1)) route

# The final report writes 6_final.odb and 6_final.def, and the GDS merge
# reads that DEF
pnr-$(1)-final: pnr-$(1)-route
	$(call pnr_flow,$(1)) $(call pnr_logs,$(1))/6_report.log $(call pnr_results,$(1))/6_final.sdc

# A hardened block's vias get its name as a prefix, or the parent's merge
# would draw them with the parent's vias of the same names
pnr-$(1)-gds: pnr-$(1)-final
	$(call pnr_flow,$(1)) gds
	$(if $(filter rm_part,$(1)),python3 $(PNR_ROOT)/scripts/gds_unique.py $(call pnr_results,$(1))/6_final.gds $(1))

# Draw a stage (default the placement) at four times the size the picture
# keeps, since the viewer leaves out cells smaller than a pixel
PNR_IMAGE_STAGE ?= 3_place
PNR_IMAGE_NAME  ?= placed
pnr-$(1)-image:
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(call pnr_results,$(1))/$$(PNR_IMAGE_STAGE).def \
	  IMAGE_LEFS="$(if $(filter olivine_rm,$(1)),$(PNR_PART_VIEWS)/rm_part.lef)" \
	  IMAGE_WIDTH=4000 IMAGE_PNG=$(call pnr_work,$(1))/$(1)_$$(PNR_IMAGE_NAME).png \
	  openroad -exit -no_init $(PNR_ROOT)/scripts/layout_image.tcl
	$(or $(PYTHON_EXE),python3) $(PNR_ROOT)/scripts/shrink_png.py $(call pnr_work,$(1))/$(1)_$$(PNR_IMAGE_NAME).png \
	  $(PNR_ROOT)/runs/$(1)_$$(PNR_IMAGE_NAME).png 1000

# Power of a saved stage (default global route) at the same activity for
# every layout, to compare trials; not the workload power of sign-off
PNR_POWER_STAGE ?= 5_1_grt
pnr-$(1)-power:
	$(call pnr_flow,$(1)) run RUN_SCRIPT=$(PNR_ROOT)/scripts/stage_power.tcl \
	  RUN_LOG_NAME_STEM=power_$$(PNR_POWER_STAGE) POWER_STAGE=$$(PNR_POWER_STAGE)
	grep -A8 '^power of' $(call pnr_logs,$(1))/power_$$(PNR_POWER_STAGE).log

pnr-$(1)-clean:
	rm -rf $(call pnr_work,$(1))
endef

$(foreach level,rm_part olivine_rm,$(eval $(call pnr_level,$(level))))

# Partition views for the top, from the routed partition and its
# parasitics, one corner a session
.PHONY: pnr-rm_part-views
pnr-rm_part-views: pnr-rm_part-gds
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(PNR_PART_VIEWS)/rm_part.lef

$(PNR_PART_VIEWS)/rm_part.lef: $(call pnr_results,rm_part)/6_final.odb
	$(call pnr_flow,rm_part) run RUN_SCRIPT=$(PNR_ROOT)/flow/common/views.tcl RUN_LOG_NAME_STEM=views_slow \
	  CORNERS=slow VIEW_CORNER=slow
	$(call pnr_flow,rm_part) run RUN_SCRIPT=$(PNR_ROOT)/flow/common/views.tcl RUN_LOG_NAME_STEM=views_fast \
	  CORNERS=fast VIEW_CORNER=fast
	$(call pnr_flow,rm_part) run RUN_SCRIPT=$(PNR_ROOT)/flow/common/views.tcl RUN_LOG_NAME_STEM=views_typical \
	  CORNERS=typical VIEW_CORNER=typical

pnr-olivine_rm-restart: pnr-rm_part-views

# Both levels, and the check of their placed layouts
.PHONY: place check
place: pnr-rm_part-place pnr-olivine_rm-place

check: place
	status=0; \
	python3 $(PNR_ROOT)/scripts/check_floorplan.py rm_part \
	  --def $(call pnr_results,rm_part)/3_place.def --config $(PNR_ROOT)/flow/rm_part/config.mk || status=1; \
	python3 $(PNR_ROOT)/scripts/check_floorplan.py olivine_rm \
	  --def $(call pnr_results,olivine_rm)/3_place.def --config $(PNR_ROOT)/flow/olivine_rm/config.mk \
	  --lef $(PNR_PART_VIEWS)/rm_part.lef || status=1; \
	exit $$status
