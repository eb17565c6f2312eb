# Hand-off views of each level

VIEWS_DIR ?= build/views
VIEWS_LEVELS = rm_part olivine_rm
VIEWS_TOP = $(call pnr_work,olivine_rm)/views

# Each file of a level's hand-off: name in the view folder, then source
views_files_rm_part = \
  rm_part.gds=$(call pnr_results,rm_part)/6_final.gds \
  rm_part.lef=$(PNR_PART_VIEWS)/rm_part.lef \
  rm_part_slow.lib=$(PNR_PART_VIEWS)/rm_part_slow.lib \
  rm_part_fast.lib=$(PNR_PART_VIEWS)/rm_part_fast.lib \
  rm_part_typical.lib=$(PNR_PART_VIEWS)/rm_part_typical.lib \
  rm_part.v=$(call pnr_results,rm_part)/6_final.v \
  rm_part.spef=$(call pnr_results,rm_part)/6_final.spef \
  rm_part.sdc=$(call pnr_results,rm_part)/6_final.sdc \
  rm_part_scan_chains.json=$(SCAN_DIR)/views/rm_part_scan_chains.json

views_files_olivine_rm = \
  olivine_rm.gds=$(call pnr_results,olivine_rm)/6_final.gds \
  olivine_rm.lef=$(VIEWS_TOP)/olivine_rm.lef \
  olivine_rm_slow.lib=$(VIEWS_TOP)/olivine_rm_slow.lib \
  olivine_rm_fast.lib=$(VIEWS_TOP)/olivine_rm_fast.lib \
  olivine_rm_typical.lib=$(VIEWS_TOP)/olivine_rm_typical.lib \
  olivine_rm.v=$(call pnr_results,olivine_rm)/6_final.v \
  olivine_rm.spef=$(call pnr_results,olivine_rm)/6_final.spef \
  olivine_rm.sdc=$(call pnr_results,olivine_rm)/6_final.sdc \
  olivine_rm_scan_chains.json=$(SCAN_DIR)/views/olivine_rm_scan_chains.json

.PHONY: views views-olivine_rm-models

# Write the top's abstract and one timing model a corner, each in a
# session of its own, as for the partition
views-olivine_rm-models: pnr-olivine_rm-gds
	$(call pnr_flow,olivine_rm) run RUN_SCRIPT=$(PNR_ROOT)/flow/common/views.tcl RUN_LOG_NAME_STEM=views_slow \
	  CORNERS=slow VIEW_CORNER=slow
	$(call pnr_flow,olivine_rm) run RUN_SCRIPT=$(PNR_ROOT)/flow/common/views.tcl RUN_LOG_NAME_STEM=views_fast \
	  CORNERS=fast VIEW_CORNER=fast
	$(call pnr_flow,olivine_rm) run RUN_SCRIPT=$(PNR_ROOT)/flow/common/views.tcl RUN_LOG_NAME_STEM=views_typical \
	  CORNERS=typical VIEW_CORNER=typical

# Collect every level's views with the sign-off constraints and a list of
# checksums
views: pnr-rm_part-views views-olivine_rm-models scan-chains-rm_part scan-chains-olivine_rm
	@for level in $(VIEWS_LEVELS); do \
	  mkdir -p $(VIEWS_DIR)/$$level/constraints; \
	  rm -f $(VIEWS_DIR)/$$level/*.* $(VIEWS_DIR)/$$level/constraints/*; \
	  cp constraints/$${level}_func.sdc constraints/$${level}_shift.sdc constraints/$${level}_bist.sdc \
	    $(VIEWS_DIR)/$$level/constraints/; \
	done
	@for pair in $(views_files_rm_part); do \
	  test -f $${pair#*=} || { echo "missing view source $${pair#*=}"; exit 1; }; \
	  cp $${pair#*=} $(VIEWS_DIR)/rm_part/$${pair%%=*}; \
	done
	@for pair in $(views_files_olivine_rm); do \
	  test -f $${pair#*=} || { echo "missing view source $${pair#*=}"; exit 1; }; \
	  cp $${pair#*=} $(VIEWS_DIR)/olivine_rm/$${pair%%=*}; \
	done
	@for level in $(VIEWS_LEVELS); do \
	  (cd $(VIEWS_DIR)/$$level && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS); \
	  echo "views of $$level in $(VIEWS_DIR)/$$level:"; sed 's/^/  /' $(VIEWS_DIR)/$$level/SHA256SUMS; \
	done
