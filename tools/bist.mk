# Memory BIST on the final netlists with Poppy

BIST_DIR      ?= build/bist
BIST_PLATFORM ?= /opt/orfs/flow/platforms/asap7
BIST_THREADS  ?= 2
BIST_TIMEOUT  ?= 3600
BIST_RECORD   ?= runs/bist_gates.txt
BIST_FAULT      ?= u_part2.u_banks.g_bank[5]
BIST_FAULT_FAIL ?= u_part2

# The netlists are never prerequisites, so that make starts no layout stage
BIST_NETLIST      = $(or $(NETLIST),build/pnr/olivine_rm/results/asap7/olivine_rm/base/6_final.v)
BIST_PART_NETLIST = $(or $(PART_NETLIST),build/pnr/rm_part/results/asap7/rm_part/base/6_final.v)

BIST_POPPY = timeout $(BIST_TIMEOUT) poppy sim -f $(BIST_DIR)/files.f --top olivine_rm_bist_tb -nospecify \
  --seed 1 --threads 1 --build-threads $(BIST_THREADS) --cache $(BIST_DIR)/cache

# Run the testbench with plusargs $(1), log in $(2); show its progress lines and the exit status
define bist_simulate
start=$$(date +%s); \
$(BIST_POPPY) $(1) > $(2) 2>&1; \
status=$$?; \
grep -E '^(cycle|u_part|memory fault|BIST|ERROR)' $(2) | sed 's/^/  /'; \
echo "  simulation took $$(( $$(date +%s) - start )) s, exit status $$status, log in $(2)"
endef

.PHONY: bist-gates
bist-gates:
	@mkdir -p $(BIST_DIR)
	@rm -f $(BIST_DIR)/clean.log $(BIST_DIR)/fault.log
	@python3 tb/bist/bist_files.py --netlist $(BIST_NETLIST) --partition $(BIST_PART_NETLIST) \
	  --platform $(BIST_PLATFORM) --out $(BIST_DIR)
	@verdict=pass; \
	echo "memory BIST on $(BIST_NETLIST) with $(BIST_PART_NETLIST), no fault"; \
	$(call bist_simulate,,$(BIST_DIR)/clean.log); \
	clean_summary=$$(grep '^BIST SUMMARY' $(BIST_DIR)/clean.log | tail -n 1); \
	if [ $$status -ne 0 ] || [ "$$(grep -v '^- ' $(BIST_DIR)/clean.log | tail -n 1)" != "BIST PASS" ]; then \
	  echo "FAIL clean run: the testbench did not pass"; verdict=fail; \
	elif ! echo "$$clean_summary" | grep -q ' done=1 fail=0b00000 '; then \
	  echo "FAIL clean run: no summary with done set and fail clear"; verdict=fail; \
	else echo "ok    clean run: done, fail clear"; fi; \
	echo "memory BIST with a fault at the last read of $(BIST_FAULT)"; \
	$(call bist_simulate,'+memory_fault_last_read=$(BIST_FAULT)',$(BIST_DIR)/fault.log); \
	fault_summary=$$(grep '^BIST SUMMARY' $(BIST_DIR)/fault.log | tail -n 1); \
	faulty=$$(grep -c '^memory fault at the last read in ' $(BIST_DIR)/fault.log); \
	if [ $$faulty -ne 1 ]; then \
	  echo "FAIL fault run: $$faulty macros took the fault, expected 1"; verdict=fail; \
	elif [ $$status -eq 0 ] || [ $$status -eq 124 ]; then \
	  echo "FAIL fault run: the testbench passed or timed out (exit status $$status)"; verdict=fail; \
	elif ! echo "$$fault_summary" | grep -q ' done=1 fail=0b[01]* failing=$(BIST_FAULT_FAIL) '; then \
	  echo "FAIL fault run: no summary with done set and only $(BIST_FAULT_FAIL) failing"; verdict=fail; \
	else echo "ok    fault run: done, fail set for $(BIST_FAULT_FAIL) alone"; fi; \
	{ \
	  echo "Written by make bist-gates on the netlists $(BIST_NETLIST) (sha256 $$(sha256sum < $(BIST_NETLIST) | cut -c 1-16))" \
	    "and $(BIST_PART_NETLIST) (sha256 $$(sha256sum < $(BIST_PART_NETLIST) | cut -c 1-16))"; \
	  echo "$${clean_summary:-BIST SUMMARY missing from the clean run}"; \
	  echo "$${fault_summary:-BIST SUMMARY missing from the fault run}"; \
	  echo "bist-gates: $$verdict"; \
	} > $(BIST_RECORD); \
	echo "summary lines in $(BIST_RECORD)"; \
	echo "bist-gates: $$verdict"; \
	test $$verdict = pass
