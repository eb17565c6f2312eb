# Buffers and inverters of a layout, stage by stage, read with laypnr

ACCOUNT_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ACCOUNT_LEVEL   ?= olivine_rm
ACCOUNT_WORK    ?= build/pnr/$(ACCOUNT_LEVEL)
ACCOUNT_VARIANT ?= base
ACCOUNT_LAST    ?= 6_final
ACCOUNT_OUT     ?= build/account/$(notdir $(abspath $(ACCOUNT_WORK)))
ACCOUNT_LEF     ?= build/pnr/rm_part/views/rm_part.lef
ACCOUNT_TOOL    ?= /usr/local/bin/laypnr
ACCOUNT_JOBS    ?= 4
ACCOUNT_TIMEOUT ?= 1800
ACCOUNT_RECORD  ?= $(if $(filter build/pnr/$(ACCOUNT_LEVEL):6_final,$(ACCOUNT_WORK):$(ACCOUNT_LAST)),runs/$(ACCOUNT_LEVEL)_buffers.txt)

account_comma := ,
account_space := $(eval) $(eval)
account_list = $(subst $(account_space),$(account_comma),$(strip $(1)))
account_results = $(1)/results/asap7/$(ACCOUNT_LEVEL)/$(ACCOUNT_VARIANT)
account_logs    = $(1)/logs/asap7/$(ACCOUNT_LEVEL)/$(ACCOUNT_VARIANT)
account_reports = $(1)/reports/asap7/$(ACCOUNT_LEVEL)/$(ACCOUNT_VARIANT)

# Stage databases in flow order, up to ACCOUNT_LAST. The flow's copies of a
# step's database (2_floorplan, 3_place, 4_cts, 5_route) are left out.
ACCOUNT_ALL_STAGES = 1_synth 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn \
  3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp 3_4_place_resized 3_5_place_dp 4_1_cts 5_1_grt \
  5_2_route 5_3_fillcell 6_1_fill 6_final
ACCOUNT_STAGES := $(shell printf '%s\n' $(ACCOUNT_ALL_STAGES) | sed '/^$(ACCOUNT_LAST)$$/q')
ACCOUNT_ROUTED = $(filter-out 1_synth 2_% 3_% 4_% 5_1_grt,$(ACCOUNT_LAST))
ACCOUNT_TRACE  = $(filter 5_1_grt,$(ACCOUNT_STAGES)) $(ACCOUNT_ROUTED)

# Synthesis and the traced stages are dumped with their nets, the others
# with their cells alone
account_dumps = $(foreach stage,$(ACCOUNT_STAGES),$(ACCOUNT_OUT)/dumps/$(stage).$(if \
  $(filter $(stage),1_synth $(ACCOUNT_TRACE)),nets,cells))
account_wires = $(if $(filter 5_1_grt,$(1)),guides,$(if $(filter $(ACCOUNT_ROUTED),$(1)),routed,none))

define account_dump
	@mkdir -p $(@D)
	@echo "dumping $*"
	@ACCOUNT_ODB=$< ACCOUNT_DUMP=$@ ACCOUNT_NETS=$(2) ACCOUNT_WIRES=$(call account_wires,$*) \
	  timeout $(ACCOUNT_TIMEOUT) $(ACCOUNT_TOOL) -exit -no_init -threads 1 $(ACCOUNT_ROOT)/scripts/buffer_account.tcl \
	  > $(@D)/$*.$(1).log 2>&1 || { grep -h '^FAIL' $(@D)/$*.$(1).log || tail -3 $(@D)/$*.$(1).log; \
	  echo "FAIL  dump of $* failed, see $(@D)/$*.$(1).log"; exit 1; }
endef

$(ACCOUNT_OUT)/dumps/%.cells: $(call account_results,$(ACCOUNT_WORK))/%.odb $(ACCOUNT_ROOT)/scripts/buffer_account.tcl
	$(call account_dump,cells,0)

$(ACCOUNT_OUT)/dumps/%.nets: $(call account_results,$(ACCOUNT_WORK))/%.odb $(ACCOUNT_ROOT)/scripts/buffer_account.tcl
	$(call account_dump,nets,1)

.PHONY: buffer-account buffer-account-inputs buffer-account-dumps buffer-account-selftest

# Every stage database and log must be there before any is read
buffer-account-inputs:
	@mkdir -p $(ACCOUNT_OUT)
	@echo "buffer account of $(ACCOUNT_WORK), stages $(firstword $(ACCOUNT_STAGES)) to $(lastword $(ACCOUNT_STAGES))"
	@status=0; \
	if [ "$(lastword $(ACCOUNT_STAGES))" != "$(ACCOUNT_LAST)" ]; then \
	  echo "FAIL  ACCOUNT_LAST=$(ACCOUNT_LAST) is no stage of the flow"; exit 1; fi; \
	for stage in $(ACCOUNT_STAGES); do \
	  database=$(call account_results,$(ACCOUNT_WORK))/$$stage.odb; \
	  [ -f $$database ] || { echo "FAIL  missing stage database $$database"; status=1; }; \
	done; \
	[ -f $(ACCOUNT_LEF) ] || { echo "FAIL  missing partition abstract $(ACCOUNT_LEF)"; status=1; }; \
	[ $$status = 0 ] || exit 1; \
	python3 $(ACCOUNT_ROOT)/tools/repair_log.py --logs $(call account_logs,$(ACCOUNT_WORK)) \
	  --results $(call account_results,$(ACCOUNT_WORK)) --stages $(call account_list,$(ACCOUNT_STAGES)) \
	  --out $(ACCOUNT_OUT)/repairs.tsv

buffer-account-dumps: $(account_dumps)

# The dumps run side by side, one thread each
buffer-account: buffer-account-inputs
	@$(MAKE) --no-print-directory -j $(ACCOUNT_JOBS) buffer-account-dumps
	@python3 $(ACCOUNT_ROOT)/scripts/buffer_account.py --dumps $(ACCOUNT_OUT)/dumps \
	  --stages $(call account_list,$(ACCOUNT_STAGES)) --trace $(call account_list,$(ACCOUNT_TRACE)) \
	  --repairs $(ACCOUNT_OUT)/repairs.tsv --lef $(ACCOUNT_LEF) \
	  --results $(call account_results,$(abspath $(ACCOUNT_WORK))) --figures $(call account_reports,$(ACCOUNT_WORK)) \
	  --work $(ACCOUNT_WORK) \
	  --out $(ACCOUNT_OUT)/buffer_account.txt > $(ACCOUNT_OUT)/buffer_account.log \
	  || { grep -h '^FAIL' $(ACCOUNT_OUT)/buffer_account.log; exit 1; }
	@cat $(ACCOUNT_OUT)/buffer_account.txt
	$(if $(ACCOUNT_RECORD),@cp $(ACCOUNT_OUT)/buffer_account.txt $(ACCOUNT_RECORD))
	@echo "buffer account: pass, $(ACCOUNT_OUT)/buffer_account.txt$(if $(ACCOUNT_RECORD), and $(ACCOUNT_RECORD))"

# Bad inputs, each of which must fail with the line named. The work
# folders are copies of the real one made of links, with one stage
# database left out, and with the global route log cut short or one of
# its repair lines reworded. The dumps are real ones with one master
# renamed, or cut short.
ACCOUNT_SELFTEST = build/account/selftest
account_real_results = $(call account_results,$(abspath $(ACCOUNT_WORK)))
account_real_logs = $(call account_logs,$(abspath $(ACCOUNT_WORK)))
account_expect = \
  echo "case $(1)"; \
  ( $(2) ) > $(ACCOUNT_SELFTEST)/$(1).out 2>&1; \
  if [ $$? -ne 0 ] && grep -E -m1 '$(3)' $(ACCOUNT_SELFTEST)/$(1).out; then \
    echo "ok    $(1) fails as it must"; \
  else \
    echo "FAIL  $(1) did not fail with '$(3)', see $(ACCOUNT_SELFTEST)/$(1).out"; status=1; \
  fi
account_copy = \
  rm -rf $(ACCOUNT_SELFTEST)/$(1); \
  mkdir -p $(call account_results,$(ACCOUNT_SELFTEST)/$(1)) $(call account_logs,$(ACCOUNT_SELFTEST)/$(1)); \
  ln -s $(account_real_results)/*.odb $(call account_results,$(ACCOUNT_SELFTEST)/$(1))/; \
  ln -s $(account_real_logs)/*.log $(call account_logs,$(ACCOUNT_SELFTEST)/$(1))/
account_case = $(MAKE) --no-print-directory buffer-account-inputs ACCOUNT_WORK=$(ACCOUNT_SELFTEST)/$(1) \
  ACCOUNT_OUT=$(ACCOUNT_SELFTEST)/$(1)/account
account_report = python3 $(ACCOUNT_ROOT)/scripts/buffer_account.py --dumps $(ACCOUNT_SELFTEST)/$(1) \
  --stages $(call account_list,$(ACCOUNT_STAGES)) --trace $(call account_list,$(ACCOUNT_TRACE)) \
  --repairs $(ACCOUNT_OUT)/repairs.tsv --lef $(ACCOUNT_LEF) --results $(account_real_results) \
  --out $(ACCOUNT_SELFTEST)/$(1)/report.txt

buffer-account-selftest: buffer-account-inputs
	@$(MAKE) --no-print-directory -j $(ACCOUNT_JOBS) buffer-account-dumps
	@mkdir -p $(ACCOUNT_SELFTEST)
	@$(call account_copy,no_database); \
	rm $(call account_results,$(ACCOUNT_SELFTEST)/no_database)/3_4_place_resized.odb
	@$(call account_copy,cut_log); \
	log=$(call account_logs,$(ACCOUNT_SELFTEST)/cut_log)/5_1_grt.log; \
	rm $$log; awk '/RSZ-0032/ {exit} {print}' $(account_real_logs)/5_1_grt.log > $$log
	@$(call account_copy,reworded_log); \
	log=$(call account_logs,$(ACCOUNT_SELFTEST)/reworded_log)/5_1_grt.log; \
	rm $$log; sed -E 's/\[INFO RSZ-0032\] Inserted ([0-9]+) hold buffers\./[INFO RSZ-0032] Inserted hold buffers: \1./' \
	  $(account_real_logs)/5_1_grt.log > $$log
	@rm -rf $(ACCOUNT_SELFTEST)/unknown_master $(ACCOUNT_SELFTEST)/cut_dump
	@cp -r $(ACCOUNT_OUT)/dumps $(ACCOUNT_SELFTEST)/unknown_master
	@sed -i -E '0,/^cell\t/s/^cell\t([^\t]*)\t/cell\t\1\tRENAMED/' $(ACCOUNT_SELFTEST)/unknown_master/4_1_cts.cells
	@cp -r $(ACCOUNT_OUT)/dumps $(ACCOUNT_SELFTEST)/cut_dump
	@head -n -100 $(ACCOUNT_OUT)/dumps/4_1_cts.cells > $(ACCOUNT_SELFTEST)/cut_dump/4_1_cts.cells
	@status=0; \
	$(call account_expect,no_database,$(call account_case,no_database),^FAIL  missing stage database .*3_4_place_resized.odb); \
	$(call account_expect,cut_log,$(call account_case,cut_log),^FAIL  .*5_1_grt.log: log ends before the stage finished); \
	$(call account_expect,reworded_log,$(call account_case,reworded_log),^FAIL  .*5_1_grt.log:[0-9]+: line not understood); \
	$(call account_expect,unknown_master,$(call account_report,unknown_master),^FAIL  unknown master type RENAMED); \
	$(call account_expect,cut_dump,$(call account_report,cut_dump),^FAIL  .*4_1_cts.cells: dump cut short); \
	echo "buffer account's bad inputs: $$( [ $$status = 0 ] && echo all failed as they must || echo some passed)"; \
	exit $$status
