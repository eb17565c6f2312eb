# Place and route with laypnr

PNR_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PNR_EXE     := /usr/local/bin/laypnr
PNR_THREADS ?= 4
FLOW_HOME   ?= /opt/orfs/flow

# Synthesis outputs; a trial netlist can be given on the command line
PNR_NETLIST_rm_part    ?= $(PNR_ROOT)/build/synth/rm_part/rm_part.v
PNR_SDC_rm_part        ?= $(PNR_ROOT)/build/synth/rm_part/rm_part.sdc
PNR_NETLIST_olivine_rm ?= $(PNR_ROOT)/build/synth/olivine_rm/olivine_rm.v
PNR_SDC_olivine_rm     ?= $(PNR_ROOT)/build/synth/olivine_rm/olivine_rm.sdc

pnr_work    = $(PNR_ROOT)/build/pnr/$(1)
PNR_VARIANT_rm_part    ?= base
PNR_VARIANT_olivine_rm ?= base
pnr_results = $(call pnr_work,$(1))/results/asap7/$(1)/$(PNR_VARIANT_$(1))
PNR_PART_VIEWS = $(call pnr_work,rm_part)/views

# Settings, hooks and views that restart a level by their content (see the
# floorplan rule). The flow is told that they are old, or it would restart
# its steps whenever one of them is written again.
pnr_followed = $(sort $(wildcard $(PNR_ROOT)/flow/$(1)/*)) $(PNR_FLOORPLAN_HOOKS) $(PNR_VIEWS_$(1))

# The flow's own synthesis step is skipped: its two outputs are copied in
# and named to make as up to date.
pnr_flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PNR_ROOT)/flow/$(1)/config.mk \
  WORK_HOME=$(call pnr_work,$(1)) \
  OPENROAD_EXE=$(PNR_EXE) \
  NUM_CORES=$(PNR_THREADS) \
  FLOW_VARIANT=$(PNR_VARIANT_$(1)) \
  SYNTH_NETLIST_FILES=$(abspath $(PNR_NETLIST_$(1))) \
  VERILOG_FILES=$(abspath $(PNR_NETLIST_$(1))) \
  SDC_FILE=$(abspath $(PNR_SDC_$(1))) \
  -o $(call pnr_results,$(1))/1_2_yosys.v \
  -o $(call pnr_results,$(1))/1_2_yosys.sdc \
  $(addprefix -o ,$(call pnr_followed,$(1)))

pnr_def = ODB_FILE=$(call pnr_results,$(1))/$(2).odb DEF_FILE=$(call pnr_results,$(1))/$(2).def \
  $(PNR_EXE) -exit -no_init -threads $(PNR_THREADS) $(FLOW_HOME)/scripts/write_def.tcl

PNR_FLOORPLAN_HOOKS = $(addprefix $(PNR_ROOT)/flow/common/,asap7.mk scan_swap.tcl tapcell.tcl open_channels.tcl pin_spread.tcl)

# The partition's abstract and slow view feed the top
PNR_VIEWS_rm_part    :=
PNR_VIEWS_olivine_rm  = $(PNR_PART_VIEWS)/rm_part.lef $(PNR_PART_VIEWS)/rm_part_slow.lib

define pnr_level
.PHONY: pnr-$(1)-netlist pnr-$(1)-floorplan pnr-$(1)-place pnr-$(1)-grt pnr-$(1)-image pnr-$(1)-clean

pnr-$(1)-netlist: $(call pnr_results,$(1))/1_2_yosys.v

$(call pnr_results,$(1))/1_2_yosys.v: $(PNR_NETLIST_$(1)) $(PNR_SDC_$(1))
	mkdir -p $$(@D)
	cp $(PNR_NETLIST_$(1)) $$@
	cp $(PNR_SDC_$(1)) $(call pnr_results,$(1))/1_2_yosys.sdc
	rm -f $(call pnr_results,$(1))/1_synth.odb

# A change in the content of the settings, of a hook or of a view restarts
# the level from the design's database, which holds the views' abstracts.
# The hashes are kept beside the results, so a file written again unchanged
# restarts nothing.
pnr-$(1)-floorplan: pnr-$(1)-netlist
	@mkdir -p $(call pnr_results,$(1))
	@cd $(PNR_ROOT) && sha256sum $$(patsubst $(PNR_ROOT)/%,%,$$(call pnr_followed,$(1))) \
	  > $(call pnr_results,$(1))/settings.sha256.new
	@if cmp -s $(call pnr_results,$(1))/settings.sha256.new $(call pnr_results,$(1))/settings.sha256; then \
	  rm $(call pnr_results,$(1))/settings.sha256.new; \
	else \
	  echo "settings, hooks or views of $(1) changed: floorplan again"; \
	  rm -f $(call pnr_results,$(1))/1_synth.odb $(call pnr_results,$(1))/2_1_floorplan.odb; \
	  mv $(call pnr_results,$(1))/settings.sha256.new $(call pnr_results,$(1))/settings.sha256; \
	fi
	$(call pnr_flow,$(1)) floorplan
	$(call pnr_def,$(1),2_floorplan)

pnr-$(1)-place: pnr-$(1)-floorplan
	$(call pnr_flow,$(1)) place
	$(call pnr_def,$(1),3_place)

pnr-$(1)-grt: pnr-$(1)-place
	$(call pnr_flow,$(1)) run RUN_SCRIPT=$(PNR_ROOT)/flow/common/placed_route.tcl RUN_LOG_NAME_STEM=3_7_placed_route
	$(call pnr_def,$(1),3_7_placed_route)

# Draw the placed level at four times the size the picture keeps, since
# the viewer leaves out cells smaller than a pixel
pnr-$(1)-image:
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(call pnr_results,$(1))/3_place.def \
	  IMAGE_LEFS="$(if $(filter olivine_rm,$(1)),$(PNR_PART_VIEWS)/rm_part.lef)" \
	  IMAGE_WIDTH=4000 IMAGE_PNG=$(call pnr_work,$(1))/$(1)_placed.png \
	  openroad -exit -no_init $(PNR_ROOT)/scripts/layout_image.tcl
	/usr/bin/python3 $(PNR_ROOT)/scripts/shrink_png.py $(call pnr_work,$(1))/$(1)_placed.png \
	  $(PNR_ROOT)/runs/$(1)_placed.png 1000

pnr-$(1)-clean:
	rm -rf $(call pnr_work,$(1))
endef

$(foreach level,rm_part olivine_rm,$(eval $(call pnr_level,$(level))))

# Partition views for the top, one corner a session

.PHONY: pnr-rm_part-views
pnr-rm_part-views: pnr-rm_part-place
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(PNR_PART_VIEWS)/rm_part.lef

$(PNR_PART_VIEWS)/rm_part.lef: $(call pnr_results,rm_part)/3_place.odb
	$(call pnr_flow,rm_part) run RUN_SCRIPT=$(PNR_ROOT)/flow/common/views.tcl RUN_LOG_NAME_STEM=views_slow CORNER=WC VIEW_CORNER=slow
	$(call pnr_flow,rm_part) run RUN_SCRIPT=$(PNR_ROOT)/flow/common/views.tcl RUN_LOG_NAME_STEM=views_fast CORNER=BC VIEW_CORNER=fast

pnr-olivine_rm-floorplan: pnr-rm_part-views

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
