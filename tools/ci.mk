# Checks that CI runs on the placed partition, with the router's Tcl

CI_LEVEL ?= rm_part

.PHONY: ci-placed-checks
ci-placed-checks:
	@echo "placed checks of $(CI_LEVEL)"
	$(call pnr_flow,$(CI_LEVEL)) run RUN_SCRIPT=$(PNR_ROOT)/flow/common/placed_checks.tcl \
	  RUN_LOG_NAME_STEM=placed_checks CHECK_SDC=$(abspath $(PNR_SDC_$(CI_LEVEL)))
	grep -qx 'placed checks: 0 failed' $(call pnr_work,$(CI_LEVEL))/logs/asap7/$(CI_LEVEL)/base/placed_checks.log

# Netlist of the placed partition, proved equal to the RTL in functional mode
CI_PLACED_NETLIST = $(call pnr_results,rm_part)/3_place.v

.PHONY: ci-equiv-placed
ci-equiv-placed:
	echo 'read_db $$::env(CI_ODB)' > $(call pnr_work,rm_part)/write_netlist.tcl
	echo 'write_verilog $$::env(CI_NETLIST)' >> $(call pnr_work,rm_part)/write_netlist.tcl
	CI_ODB=$(call pnr_results,rm_part)/3_place.odb CI_NETLIST=$(CI_PLACED_NETLIST) \
	  $(PNR_EXE) -exit -no_init -threads $(PNR_THREADS) $(call pnr_work,rm_part)/write_netlist.tcl
	$(MAKE) --no-print-directory equiv-rm_part EQ_NETLIST=$(CI_PLACED_NETLIST) \
	  EQ_DIR=build/eqcheck-placed EQ_CONSTANTS="scan_en: 0" EQ_REMOVE_PORTS=scan_out
