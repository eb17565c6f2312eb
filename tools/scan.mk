# Scan chains and shift simulation with Poppy

SCAN_DIR      ?= build/scan
SCAN_PLATFORM ?= /opt/orfs/flow/platforms/asap7
SCAN_THREADS  ?= 2

# Final netlists; NETLIST=... takes another of the level, PART_NETLIST=...
# another partition for the top
SCAN_NETLIST_rm_part    ?= build/pnr/rm_part/results/asap7/rm_part/base/6_final.v
SCAN_NETLIST_olivine_rm ?= build/pnr/olivine_rm/results/asap7/olivine_rm/base/6_final.v

scan_netlist = $(or $(NETLIST),$(SCAN_NETLIST_$(1)))
scan_partition = $(or $(PART_NETLIST),$(SCAN_NETLIST_rm_part))
scan_partition_args = $(if $(filter olivine_rm,$(1)),--partition $(call scan_partition))
scan_view = $(SCAN_DIR)/views/$(1)_scan_chains.json
scan_tables = --def $(SCAN_DIR)/views/$(1)_scan_chains.def --rst $(SCAN_DIR)/views/$(1)_scan_chains.rst \
  --shift-sdc constraints/$(1)_shift.sdc $(if $(filter olivine_rm,$(1)),--tap-rtl rtl/top/rm_tap.v)

# Compile and run the testbench in folder $(1); the run passes on exit 0 with SCAN PASS last
define scan_simulate
start=$$(date +%s); \
status=0; \
poppy sim -f $(1)/files.f --top scan_shift_tb -nospecify --threads 1 --build-threads $(SCAN_THREADS) \
  --cache $(1)/cache > $(1)/sim.log 2>&1 || status=$$?; \
grep '^SCAN' $(1)/sim.log; \
echo "simulation took $$(( $$(date +%s) - start )) s, log in $(1)/sim.log"; \
test $$status -eq 0 && grep -v '^- ' $(1)/sim.log | grep '^SCAN' | tail -n 1 | grep -qx 'SCAN PASS'
endef

define scan_level
.PHONY: scan-chains-$(1) scan-shift-$(1) scan-broken-shift-$(1)

# Trace and check the chains, and write their definitions as JSON, DEF
# and a table
scan-chains-$(1):
	@test -f $(call scan_netlist,$(1)) || { echo "FAIL no netlist $(call scan_netlist,$(1))"; exit 1; }
	@$(if $(call scan_partition_args,$(1)),test -f $(call scan_partition) || { echo "FAIL no partition netlist $(call scan_partition)"; exit 1; })
	@mkdir -p $(SCAN_DIR)/views
	python3 scripts/scan_chains.py $(call scan_netlist,$(1)) $(call scan_partition_args,$(1)) \
	  --output $(call scan_view,$(1)) $(call scan_tables,$(1))

# Shift a pattern through every chain
scan-shift-$(1): scan-chains-$(1)
	python3 tb/scan/scan_bench.py $(1) --netlist $(call scan_netlist,$(1)) $(call scan_partition_args,$(1)) \
	  --chains $(call scan_view,$(1)) --platform $(SCAN_PLATFORM) --out $(SCAN_DIR)/shift/$(1)
	@$$(call scan_simulate,$(SCAN_DIR)/shift/$(1))

# The shift test must fail on a copy with two scan inputs swapped
scan-broken-shift-$(1): scan-chains-$(1)
	python3 tb/scan/scan_bench.py $(1) --netlist $(call scan_netlist,$(1)) $(call scan_partition_args,$(1)) \
	  --chains $(call scan_view,$(1)) --platform $(SCAN_PLATFORM) --out $(SCAN_DIR)/shift/$(1)_broken --break-chain
	@if ( $$(call scan_simulate,$(SCAN_DIR)/shift/$(1)_broken) ); then \
	  echo "FAIL the shift test passed a netlist with a broken chain"; exit 1; \
	fi
	@grep -q '^SCAN chain .* wrong' $(SCAN_DIR)/shift/$(1)_broken/sim.log \
	  || { echo "FAIL the shift test stopped without judging the chains"; exit 1; }
	@echo "PASS the shift test fails on the broken chain"
endef

$(foreach level,rm_part olivine_rm,$(eval $(call scan_level,$(level))))

# The chain check must find each fault of the broken case, whose three chains
# are held to a count of four
.PHONY: scan-broken-chains
scan-broken-chains:
	@mkdir -p $(SCAN_DIR)
	@if python3 scripts/scan_chains.py tests/cases/scan_broken_chain.v --chains 4 --end-lockup yes \
	  > $(SCAN_DIR)/broken_chains.log 2>&1; then \
	  cat $(SCAN_DIR)/broken_chains.log; echo "FAIL the chain check passed the broken case"; exit 1; \
	fi
	@cat $(SCAN_DIR)/broken_chains.log
	@for fault in 'no lockup latch between' 'not on a lockup latch' 'does not reach scan_out' \
	  'on no chain' 'differ by' 'chains of its own, expected'; do \
	  grep -q "$$fault" $(SCAN_DIR)/broken_chains.log || { echo "FAIL no fault '$$fault' reported"; exit 1; }; \
	done
	@echo "PASS the chain check fails on the broken case"
