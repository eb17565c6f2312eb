# Own checks of the final layouts, timed with laypnr

CHECKS_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CHECKS_OUT     ?= build/checks
CHECKS_THREADS ?= 2
CHECKS_TIMER   ?= /usr/local/bin/laypnr
CHECKS_TIMEOUT ?= 1800
CHECKS_MODES   ?= func shift bist
CHECKS_CORNERS ?= slow fast
FLOW_HOME      ?= /opt/orfs/flow

# Final results are those of each level's sign-off run, whose corners are
# named SS and FF
CHECKS_TOP_RUN         ?= build/signoff/olivine_rm
CHECKS_PART_RUN        ?= build/signoff/rm_part
CHECKS_TOP_NETLIST     ?= $(CHECKS_TOP_RUN)/layout/final.v
CHECKS_PART_NETLIST    ?= $(CHECKS_PART_RUN)/layout/final.v
CHECKS_TOP_DEF         ?= $(CHECKS_TOP_RUN)/layout/final.def
CHECKS_PART_DEF        ?= $(CHECKS_PART_RUN)/layout/final.def
CHECKS_TOP_SPEF_slow   ?= $(CHECKS_TOP_RUN)/parasitics/SS.spef
CHECKS_TOP_SPEF_fast   ?= $(CHECKS_TOP_RUN)/parasitics/FF.spef
CHECKS_PART_SPEF_slow  ?= $(CHECKS_PART_RUN)/parasitics/SS.spef
CHECKS_PART_SPEF_fast  ?= $(CHECKS_PART_RUN)/parasitics/FF.spef
CHECKS_PART_LEF        ?= build/pnr/rm_part/views/rm_part.lef

# Placed results, for the preview and the bad-input cases
checks_placed_odb = build/pnr/$(1)/results/asap7/$(1)/base/3_place.odb
checks_placed_def = build/pnr/$(1)/results/asap7/$(1)/base/3_place.def
CHECKS_PLACED = $(CHECKS_OUT)/placed

# One timer session of flat_timing.tcl: the script's lines go to the
# terminal, the tool's to the log. Arguments: report name, then variables.
checks_timer = set -o pipefail; \
  env $(2) FLAT_REPORT=$(1).rpt timeout $(CHECKS_TIMEOUT) \
  $(CHECKS_TIMER) -exit -no_init -threads $(CHECKS_THREADS) $(CHECKS_ROOT)/scripts/flat_timing.tcl 2>&1 \
  | tee $(1).log | grep --line-buffered -E '^(ok|FAIL|MISS|figure|flat timing|      |Error|\[ERROR)'

# Figures of every session's report, one row a session
checks_table = \
  printf '%-12s %10s %12s %10s %12s %10s %10s\n' session setup_wns setup_tns hold_wns hold_tns clk_skew clk_levels; \
  for mode in $(CHECKS_MODES); do for corner in $(CHECKS_CORNERS); do \
    awk -v session=$$mode/$$corner '/^figure/ { value[$$2] = $$3 } \
      END { printf "%-12s %10s %12s %10s %12s %10s %10s\n", session, value["setup_wns_ps"], value["setup_tns_ps"], \
      value["hold_wns_ps"], value["hold_tns_ps"], value["port_skew_clk_ps"], value["level_skew_clk_ps"] }' \
      $(1)/$${mode}_$${corner}.rpt 2>/dev/null; \
  done; done

checks_final_inputs = \
  FLAT_TOP_NETLIST=$(CHECKS_TOP_NETLIST) \
  FLAT_PART_NETLIST=$(CHECKS_PART_NETLIST) \
  FLAT_TOP_SPEF=$(CHECKS_TOP_SPEF_$(1)) \
  FLAT_PART_SPEF=$(CHECKS_PART_SPEF_$(1))

checks_placed_inputs = \
  FLAT_TOP_NETLIST=$(CHECKS_PLACED)/olivine_rm.v \
  FLAT_PART_NETLIST=$(CHECKS_PLACED)/rm_part.v \
  FLAT_TOP_SPEF=$(CHECKS_PLACED)/olivine_rm_estimate.spef \
  FLAT_PART_SPEF=$(CHECKS_PLACED)/rm_part_estimate.spef

.PHONY: own-checks own-checks-flat own-checks-vt own-checks-floorplan own-checks-preview own-checks-selftest

# Everything, on the final results of both levels
own-checks:
	@status=0; \
	for part in flat vt floorplan; do \
	  $(MAKE) --no-print-directory own-checks-$$part || status=1; \
	done; \
	echo "own checks: $$( [ $$status = 0 ] && echo pass || echo fail)"; \
	exit $$status

# Flat timing, one session a mode and corner
define checks_flat_session
.PHONY: own-checks-flat-$(1)-$(2)
own-checks-flat-$(1)-$(2):
	@mkdir -p $(CHECKS_OUT)/flat
	@echo "flat timing, $(1) mode, $(2) corner"
	@$(call checks_timer,$(CHECKS_OUT)/flat/$(1)_$(2),FLAT_MODE=$(1) FLAT_CORNER=$(2) $(call checks_final_inputs,$(2)))
endef
$(foreach mode,$(CHECKS_MODES),$(foreach corner,$(CHECKS_CORNERS),$(eval $(call checks_flat_session,$(mode),$(corner)))))

own-checks-flat:
	@status=0; \
	for session in $(foreach mode,$(CHECKS_MODES),$(foreach corner,$(CHECKS_CORNERS),$(mode)-$(corner))); do \
	  $(MAKE) --no-print-directory own-checks-flat-$$session || status=1; \
	done; \
	$(call checks_table,$(CHECKS_OUT)/flat); \
	exit $$status

# SLVT share of each level's final netlist
own-checks-vt:
	@status=0; \
	python3 scripts/check_vt.py rm_part $(CHECKS_PART_NETLIST) || status=1; \
	python3 scripts/check_vt.py olivine_rm $(CHECKS_TOP_NETLIST) || status=1; \
	exit $$status

# Utilization and plain channels of each level's final layout
own-checks-floorplan:
	@status=0; \
	python3 scripts/check_floorplan.py rm_part --final --def $(CHECKS_PART_DEF) || status=1; \
	python3 scripts/check_floorplan.py olivine_rm --final --def $(CHECKS_TOP_DEF) \
	  --lef $(CHECKS_PART_LEF) || status=1; \
	exit $$status

# Placed netlist and parasitics estimated from the placement, with the kit's
# slow Liberty and, at the top, the partition's slow view
define CHECKS_ESTIMATE_TCL
# Placed netlist and estimated parasitics of one level
set platform $$::env(FLOW_HOME)/platforms/asap7
foreach vt {RVT LVT SLVT} {
  foreach library [glob $$platform/lib/NLDM/asap7sc7p5t_*_$${vt}_SS_nldm_2*.lib*] {
    read_liberty $$library
  }
}
read_liberty $$platform/lib/NLDM/fakeram_256x64.lib
read_liberty $$platform/lib/NLDM/fakeregfile_128x64.lib
foreach library $$::env(CHECKS_VIEWS) {
  read_liberty $$library
}
read_db $$::env(CHECKS_ODB)
source $$platform/setRC.tcl
estimate_parasitics -placement -spef_file $$::env(CHECKS_SPEF)
write_verilog -remove_cells [list TAPCELL_ASAP7_75t_R TAPCELL_ASAP7_75t_L TAPCELL_ASAP7_75t_SL] $$::env(CHECKS_NETLIST)
endef

# The folder is a prerequisite because the recipe writes the script as it
# is expanded, before its first line runs
$(CHECKS_PLACED):
	@mkdir -p $@

define checks_placed_level
$(CHECKS_PLACED)/$(1).v: $(call checks_placed_odb,$(1)) $(2) | $(CHECKS_PLACED)
	$$(file >$(CHECKS_PLACED)/estimate.tcl,$$(CHECKS_ESTIMATE_TCL))
	@echo "placed netlist and estimated parasitics of $(1)"
	CHECKS_ODB=$$< CHECKS_SPEF=$(CHECKS_PLACED)/$(1)_estimate.spef CHECKS_NETLIST=$$@ CHECKS_VIEWS="$(2)" \
	  FLOW_HOME=$(FLOW_HOME) $(CHECKS_TIMER) -exit -no_init -threads $(CHECKS_THREADS) $(CHECKS_PLACED)/estimate.tcl \
	  > $(CHECKS_PLACED)/$(1).log 2>&1
endef
$(eval $(call checks_placed_level,rm_part,))
$(eval $(call checks_placed_level,olivine_rm,build/pnr/rm_part/views/rm_part_slow.lib))

.PHONY: own-checks-placed-inputs
own-checks-placed-inputs: $(CHECKS_PLACED)/rm_part.v $(CHECKS_PLACED)/olivine_rm.v

# Flat timing of the placed levels with estimated wires and ideal clocks.
# It shows what crosses the boundary before routing, and signs nothing off.
own-checks-preview: own-checks-placed-inputs
	@mkdir -p $(CHECKS_OUT)/preview
	@status=0; \
	for mode in $(CHECKS_MODES); do for corner in $(CHECKS_CORNERS); do \
	  echo "flat timing preview, $$mode mode, $$corner corner"; \
	  ( $(call checks_timer,$(CHECKS_OUT)/preview/$${mode}_$${corner},FLAT_MODE=$$mode FLAT_CORNER=$$corner \
	    FLAT_CLOCKS=ideal $(checks_placed_inputs)) ) || status=1; \
	done; done; \
	$(call checks_table,$(CHECKS_OUT)/preview); \
	exit $$status

# Bad inputs, each of which must fail its check with the line named
CHECKS_SELFTEST = $(CHECKS_OUT)/selftest
checks_expect = \
  echo "case $(1)"; \
  ( $(2) ) > $(CHECKS_SELFTEST)/$(1).out 2>&1; \
  if [ $$? -ne 0 ] && grep -E -m1 '$(3)' $(CHECKS_SELFTEST)/$(1).out; then \
    echo "ok    $(1) fails as it must"; \
  else \
    echo "FAIL  $(1) did not fail with '$(3)', see $(CHECKS_SELFTEST)/$(1).out"; status=1; \
  fi

checks_flat_case = env FLAT_MODE=func FLAT_CORNER=slow FLAT_CLOCKS=ideal FLAT_PENDING=/dev/null \
  FLAT_REPORT=$(CHECKS_SELFTEST)/$(1).rpt $(checks_placed_inputs) $(2) \
  timeout $(CHECKS_TIMEOUT) $(CHECKS_TIMER) -exit -no_init -threads $(CHECKS_THREADS) scripts/flat_timing.tcl

own-checks-selftest: own-checks-placed-inputs
	@mkdir -p $(CHECKS_SELFTEST)
	@head -c 3000000 $(CHECKS_PLACED)/rm_part_estimate.spef > $(CHECKS_SELFTEST)/rm_part_cut.spef
	@python3 tests/cases/checks_layout_case.py $(call checks_placed_def,olivine_rm) \
	  $(CHECKS_SELFTEST)/olivine_rm_wide.def --move u_part1 3
	@python3 tests/cases/checks_layout_case.py $(call checks_placed_def,rm_part) \
	  $(CHECKS_SELFTEST)/rm_part_sparse.def --keep 2
	@status=0; \
	$(call checks_expect,flat_missing_spef,$(call checks_flat_case,flat_missing_spef,\
	  FLAT_PART_SPEF=$(CHECKS_SELFTEST)/no_such.spef),^FAIL  1 inputs missing); \
	$(call checks_expect,flat_cut_spef,$(call checks_flat_case,flat_cut_spef,\
	  FLAT_PART_SPEF=$(CHECKS_SELFTEST)/rm_part_cut.spef),^FAIL  parasitics read but for); \
	$(call checks_expect,flat_unmatched,$(call checks_flat_case,flat_unmatched,\
	  FLAT_SDC=tests/cases/checks_flat_unmatched.sdc),^FAIL  1 queries of .* match nothing); \
	$(call checks_expect,flat_hold,$(call checks_flat_case,flat_hold,\
	  FLAT_SDC=tests/cases/checks_flat_hold.sdc),^FAIL  hold: worst slack -); \
	$(call checks_expect,flat_no_tree,$(call checks_flat_case,flat_no_tree,\
	  FLAT_CLOCKS=propagated),^FAIL  [0-9]+ registers of clk on partition port paths); \
	$(call checks_expect,flat_unread_loaded,$(call checks_flat_case,flat_unread_loaded,\
	  FLAT_CONFIG=tests/cases/checks_unread_loaded.toml),^FAIL  inputs listed as unread .*reg_addr\[2\] drives); \
	$(call checks_expect,flat_unread_unlisted,$(call checks_flat_case,flat_unread_unlisted,\
	  FLAT_CONFIG=tests/cases/checks_unread_short.toml),^FAIL  1 inputs drive nothing but are not listed); \
	$(call checks_expect,flat_free_input,$(call checks_flat_case,flat_free_input,\
	  FLAT_SDC=tests/cases/checks_flat_free_input.sdc),^FAIL  1 inputs with neither an input delay nor a bound); \
	$(call checks_expect,flat_scan_en_held,$(call checks_flat_case,flat_scan_en_held,\
	  FLAT_MODE=shift FLAT_SDC=tests/cases/checks_flat_scan_en_held.sdc),^FAIL  0 of [0-9]+ scan enables timed from scan_en); \
	$(call checks_expect,flat_crossing_hold,$(call checks_flat_case,flat_crossing_hold,\
	  FLAT_MODE=shift FLAT_SDC=tests/cases/checks_flat_crossing_hold.sdc),^FAIL  hold checked on [0-9]+ of [0-9]+ endpoints with a setup path from reg_clk to clk); \
	$(call checks_expect,vt_share,python3 scripts/check_vt.py checks_case \
	  tests/cases/checks_slvt_share.v --pending /dev/null,^FAIL  SLVT share); \
	$(call checks_expect,vt_missing,python3 scripts/check_vt.py checks_case \
	  $(CHECKS_SELFTEST)/no_such.v --pending /dev/null,^FAIL  missing input); \
	$(call checks_expect,floorplan_channel,python3 scripts/check_floorplan.py olivine_rm --final \
	  --def $(CHECKS_SELFTEST)/olivine_rm_wide.def --lef $(CHECKS_PART_LEF) --pending /dev/null,^FAIL  [0-9]+ plain channels.* widest); \
	$(call checks_expect,floorplan_utilization,python3 scripts/check_floorplan.py rm_part --final \
	  --def $(CHECKS_SELFTEST)/rm_part_sparse.def --pending /dev/null,^FAIL  utilization); \
	echo "own checks' bad inputs: $$( [ $$status = 0 ] && echo all failed as they must || echo some passed)"; \
	exit $$status
