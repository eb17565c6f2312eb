# Simulation with Verilator (as sign-off runs the testbench) and Poppy
#
# make bench                every run of the testbench in Verilator
# make bench-RUN            one run, RUN from SIM_RUNS (bench-random2, bench-mbist, ...)
# make bench-poppy          every run in Poppy, four-state
# make bench-poppy-RUN      one run in Poppy
# make lanes4               every run against a copy of the RTL whose LANES default is 4
# make bench-model          self-test of the reference model
# make bench-faults         the testbench must fail on each output fault

SIM_DIR ?= build/sim
SIM_JOBS ?= 2
SIM_CFLAGS ?= -O1
SIM_TOP := olivine_rm_tb
SIM_PERIOD := +period_ns=1.25

sim_json = $(shell python3 -c 'import json, sys; d = json.load(open("design.json")); print(" ".join($(1)))')
SIM_RTL := $(call sim_json,d["files"])
SIM_BENCH := model/rm_ref.sv tb/rm_env.sv tb/olivine_rm_tb.sv
SIM_MODELS := tb/models/fakeram_256x64.v tb/models/fakeregfile_128x64.v tb/models/ICGx1_ASAP7_75t_R.v

# Runs, in the order of design.json, and the extra runs of the sign-off configuration
SIM_RUNS := workload latency random1 random2 rings wake reset_core reset_reg reset_tap mbist mbist_abort mbist_fail1 mbist_fail2 \
  mbist_status tap_update
sim_args_random1 := +test=random +seed=1
sim_args_random2 := +test=random +seed=2
sim_args_mbist_fail1 := +test=mbist_fail +memory_fault=u_part1.u_banks,u_part3.u_store,u_wait
sim_args_mbist_fail2 := +test=mbist_fail +memory_fault=u_part0.u_store,u_part2.u_banks
sim_args = $(if $(sim_args_$(1)),$(sim_args_$(1)),+test=$(1))

VERILATOR_FLAGS := --binary --timing -Wno-fatal --output-split 20000 -j $(SIM_JOBS) -CFLAGS $(SIM_CFLAGS)

# Pass when the last line of the run is BENCH PASS; the simulator's own report lines start with "- "
define sim_verdict
grep -v '^- ' $(1) | tail -n 1 | grep -qx 'BENCH PASS' && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' $(1)
endef

# Run $(2) with binary $(1), log in $(3)
define sim_run_one
run=$(2); start=$$(date +%s.%N); \
$(1) $(call sim_args,$(2)) $(SIM_PERIOD) > $(3)/$$run.log 2>&1; \
seconds=$$(awk -v a=$$start -v b=$$(date +%s.%N) 'BEGIN { printf "%.2f", b - a }'); \
figures=$$(grep '^FIGURE' $(3)/$$run.log | cut -d' ' -f2- | tr '\n' ' '); \
if $(call sim_verdict,$(3)/$$run.log); then passed=$$((passed + 1)); echo "PASS $$run ($$seconds s) $$figures"; \
else failed=$$((failed + 1)); echo "FAIL $$run ($$seconds s), see $(3)/$$run.log"; fi;
endef

# Run every name in $(2) with binary $(1), logs in $(3); count passes and failures
define sim_run_all
passed=0; failed=0; \
$(foreach run,$(2),$(call sim_run_one,$(1),$(run),$(3))) \
echo "$$passed passed, $$failed failed"; \
test $$failed -eq 0
endef

.PHONY: bench bench-files bench-poppy lanes4 bench-model bench-faults

# The bench files of design.json, which sign-off reads, must be these
bench-files:
	@test "$(call sim_json,d["bench"]["files"])" = "$(SIM_BENCH)" \
	  || { echo "design.json lists the bench files $(call sim_json,d["bench"]["files"]), expected $(SIM_BENCH)"; exit 1; }

# Verilator
SIM_VERILATOR := $(SIM_DIR)/verilator/obj/$(SIM_TOP)

$(SIM_VERILATOR): $(SIM_BENCH) $(SIM_RTL) $(SIM_MODELS) design.json
	@mkdir -p $(SIM_DIR)/verilator
	@echo "build the testbench in Verilator"
	verilator $(VERILATOR_FLAGS) --Mdir $(@D) --top-module $(SIM_TOP) -o $(SIM_TOP) \
	  $(SIM_BENCH) $(SIM_RTL) $(SIM_MODELS) > $(SIM_DIR)/verilator/build.log 2>&1 \
	  || { tail -n 30 $(SIM_DIR)/verilator/build.log; exit 1; }

bench: bench-files $(SIM_VERILATOR)
	@mkdir -p $(SIM_DIR)/logs
	@$(call sim_run_all,$(SIM_VERILATOR),$(SIM_RUNS),$(SIM_DIR)/logs)

bench-%: $(SIM_VERILATOR)
	@mkdir -p $(SIM_DIR)/logs
	@$(call sim_run_all,$(SIM_VERILATOR),$*,$(SIM_DIR)/logs)

# Poppy, four-state; one compile is kept in its cache
SIM_POPPY_LIST := $(SIM_DIR)/poppy/files.f
SIM_POPPY := poppy sim -f $(SIM_POPPY_LIST) --top $(SIM_TOP) --cache $(SIM_DIR)/poppy/cache --threads 1 --build-threads $(SIM_JOBS)

$(SIM_POPPY_LIST): $(SIM_BENCH) $(SIM_RTL) $(SIM_MODELS) design.json
	@mkdir -p $(@D)
	@printf '%s\n' $(SIM_BENCH) $(SIM_RTL) $(SIM_MODELS) > $@

bench-poppy: $(SIM_POPPY_LIST)
	@mkdir -p $(SIM_DIR)/poppy/logs
	@$(call sim_run_all,$(SIM_POPPY),$(SIM_RUNS),$(SIM_DIR)/poppy/logs)

bench-poppy-%: $(SIM_POPPY_LIST)
	@mkdir -p $(SIM_DIR)/poppy/logs
	@$(call sim_run_all,$(SIM_POPPY),$*,$(SIM_DIR)/poppy/logs)

# Copy of the RTL whose top defaults to 4 lanes; the testbench reads LANES from BLOCK_ID
SIM_LANES4 := $(SIM_DIR)/lanes4
SIM_LANES4_RTL := $(patsubst rtl/%,$(SIM_LANES4)/rtl/%,$(SIM_RTL))

$(SIM_LANES4)/obj/$(SIM_TOP): $(SIM_BENCH) $(SIM_RTL) $(SIM_MODELS) design.json tools/sim.mk
	@rm -rf $(SIM_LANES4)/rtl
	@mkdir -p $(SIM_LANES4)/rtl
	@cp -r rtl/. $(SIM_LANES4)/rtl/
	@for file in top/olivine_rm.v part/rm_part.v; do \
	  sed -i 's/^\(\s*parameter\s\+LANES\s*=\s*\)8\b/\14/' $(SIM_LANES4)/rtl/$$file; \
	  grep -q '^\s*parameter\s\+LANES\s*=\s*4\b' $(SIM_LANES4)/rtl/$$file \
	    || { echo "LANES default not found in rtl/$$file"; exit 1; }; \
	done
	@echo "build the testbench in Verilator at LANES = 4"
	verilator $(VERILATOR_FLAGS) --Mdir $(@D) --top-module $(SIM_TOP) -o $(SIM_TOP) \
	  $(SIM_BENCH) $(SIM_LANES4_RTL) $(SIM_MODELS) > $(SIM_LANES4)/build.log 2>&1 \
	  || { tail -n 30 $(SIM_LANES4)/build.log; exit 1; }

lanes4: $(SIM_LANES4)/obj/$(SIM_TOP)
	@mkdir -p $(SIM_LANES4)/logs
	@$(call sim_run_all,$(SIM_LANES4)/obj/$(SIM_TOP),$(SIM_RUNS),$(SIM_LANES4)/logs)

# Reference model on its own
SIM_MODEL_TEST := $(SIM_DIR)/model/obj/rm_ref_selftest

$(SIM_MODEL_TEST): model/rm_ref.sv tests/cases/rm_ref_selftest.sv
	@mkdir -p $(SIM_DIR)/model
	verilator $(VERILATOR_FLAGS) --Mdir $(@D) --top-module rm_ref_selftest -o rm_ref_selftest $^ \
	  > $(SIM_DIR)/model/build.log 2>&1 || { tail -n 30 $(SIM_DIR)/model/build.log; exit 1; }

bench-model: $(SIM_MODEL_TEST)
	@$(SIM_MODEL_TEST) > $(SIM_DIR)/model/selftest.log 2>&1; \
	grep -v '^- ' $(SIM_DIR)/model/selftest.log | tail -n 2; \
	grep -v '^- ' $(SIM_DIR)/model/selftest.log | tail -n 1 | grep -qx 'SELFTEST PASS'

# Output faults around a renamed copy of the design; every one must fail its run
SIM_FAULTS := $(SIM_DIR)/faults
SIM_FAULT_RTL := $(patsubst rtl/%,$(SIM_FAULTS)/rtl/%,$(SIM_RTL))
SIM_FAULT_CASES := data_bit:workload lane_swap:workload status:wake thread:latency wake_drop:wake \
  wake_repeat:wake wake_port:wake latency:latency register:rings tdo:mbist

$(SIM_FAULTS)/obj/$(SIM_TOP): $(SIM_BENCH) $(SIM_RTL) $(SIM_MODELS) tests/cases/olivine_rm_faults.sv design.json
	@rm -rf $(SIM_FAULTS)/rtl
	@mkdir -p $(SIM_FAULTS)/rtl
	@cp -r rtl/. $(SIM_FAULTS)/rtl/
	@sed -i 's/^module olivine_rm\b/module olivine_rm_real/' $(SIM_FAULTS)/rtl/top/olivine_rm.v
	@echo "build the testbench around the fault wrapper"
	verilator $(VERILATOR_FLAGS) --Mdir $(@D) --top-module $(SIM_TOP) -o $(SIM_TOP) \
	  $(SIM_BENCH) tests/cases/olivine_rm_faults.sv $(SIM_FAULT_RTL) $(SIM_MODELS) > $(SIM_FAULTS)/build.log 2>&1 \
	  || { tail -n 30 $(SIM_FAULTS)/build.log; exit 1; }

bench-faults: $(SIM_FAULTS)/obj/$(SIM_TOP)
	@mkdir -p $(SIM_FAULTS)/logs
	@caught=0; missed=0; \
	for case in $(SIM_FAULT_CASES); do \
	  fault=$${case%%:*}; run=$${case##*:}; log=$(SIM_FAULTS)/logs/$$fault.log; \
	  $(SIM_FAULTS)/obj/$(SIM_TOP) +test=$$run +fault=$$fault $(SIM_PERIOD) > $$log 2>&1; \
	  if $(call sim_verdict,$$log); then missed=$$((missed + 1)); echo "MISSED $$fault in run $$run"; \
	  else caught=$$((caught + 1)); echo "caught $$fault in run $$run: $$(grep -m 1 '^ERROR' $$log | cut -c 1-110)"; fi; \
	done; \
	$(SIM_FAULTS)/obj/$(SIM_TOP) +test=workload +fault=none $(SIM_PERIOD) > $(SIM_FAULTS)/logs/none.log 2>&1; \
	if $(call sim_verdict,$(SIM_FAULTS)/logs/none.log); then echo "no fault: pass"; else echo "no fault: FAIL"; missed=$$((missed + 1)); fi; \
	echo "$$caught caught, $$missed missed"; \
	test $$missed -eq 0

# Four-state reset check in Poppy, from an unknown start
#
# make reset-x                      the RTL
# make reset-x NETLIST=FILE         a netlist of olivine_rm, with the kit's cell models
#                                   (PART_NETLIST gives rm_part's, RESET_X_ARGS more plusargs:
#                                   +core_reset_cycles=N holds rst_n for N cycles, 24 by default,
#                                   +no_scan_out leaves out scan_out, which stitched chains drive
#                                   from flops without reset)
# make reset-x-selftest             the check must fail with rst_n or trst_n left out, and with
#                                   rst_n held for only 4 cycles
#                                   (the register port settles without reg_rst_n, so that is no bad case)

RESET_X_DIR ?= $(SIM_DIR)/reset_x
RESET_X_TOP := olivine_rm_reset_tb
RESET_X_BENCH := tb/reset/olivine_rm_reset_tb.sv
RESET_X_ARGS ?=
NETLIST ?=
# PART_NETLIST is shared with the scan targets, so its default stays local
RESET_X_PART := $(or $(PART_NETLIST),build/synth/rm_part/rm_part.v)
RESET_X_KIT := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
RESET_X_KIT_FILES := $(wildcard $(RESET_X_KIT)/asap7sc7p5t_*_RVT_*.v) $(RESET_X_KIT)/empty.v
RESET_X_NAME := $(if $(NETLIST),$(basename $(notdir $(NETLIST))),rtl)
RESET_X_POPPY = poppy sim -f $(1) --top $(RESET_X_TOP) -nospecify --seed 1 --threads 1 --build-threads $(SIM_JOBS)

# Pass on exit 0 with BENCH PASS as the last line
define reset_x_verdict
grep -v '^- ' $(1) | tail -n 1 | grep -qx 'BENCH PASS'
endef

.PHONY: reset-x reset-x-selftest

# The kit models RVT cells only; the LVT and SLVT cells behave alike, so copies are renamed
$(RESET_X_DIR)/cells/done: $(RESET_X_KIT_FILES)
	@mkdir -p $(@D)
	@test -n "$(RESET_X_KIT_FILES)" || { echo "no cell models in $(RESET_X_KIT)"; exit 1; }
	@for vt in L SL; do for file in $(filter %_RVT_TT_201020.v %_RVT_TT_220101.v,$(RESET_X_KIT_FILES)); do \
	  sed 's/\(_ASAP7_75t_\)R\b/\1'$$vt'/g' $$file > $(@D)/$$(basename $$file .v)_$$vt.v; \
	done; done
	@touch $@

$(RESET_X_DIR)/$(RESET_X_NAME).f: $(RESET_X_BENCH) $(SIM_RTL) $(SIM_MODELS) $(NETLIST) $(if $(NETLIST),$(RESET_X_PART) $(RESET_X_DIR)/cells/done) design.json
	@mkdir -p $(@D)
	@test -z "$(NETLIST)" || test -f "$(RESET_X_PART)" || { echo "no rm_part netlist $(RESET_X_PART)"; exit 1; }
	@printf '%s\n' $(RESET_X_BENCH) > $@
	@printf '%s\n' $(if $(NETLIST),$(NETLIST) $(RESET_X_PART) $(filter-out %/ICGx1_ASAP7_75t_R.v,$(SIM_MODELS)) \
	  $(RESET_X_KIT_FILES) $(wildcard $(RESET_X_DIR)/cells/*.v),$(SIM_RTL) $(SIM_MODELS)) >> $@

reset-x: $(RESET_X_DIR)/$(RESET_X_NAME).f
	@echo "four-state reset check of $(if $(NETLIST),$(NETLIST),the RTL)"
	@$(call RESET_X_POPPY,$<) $(RESET_X_ARGS) > $(RESET_X_DIR)/$(RESET_X_NAME).log 2>&1; \
	grep -v '^- ' $(RESET_X_DIR)/$(RESET_X_NAME).log | tail -n 12; \
	$(call reset_x_verdict,$(RESET_X_DIR)/$(RESET_X_NAME).log) \
	  || { echo "reset check FAIL, see $(RESET_X_DIR)/$(RESET_X_NAME).log"; exit 1; }

reset-x-selftest: $(RESET_X_DIR)/$(RESET_X_NAME).f
	@missed=0; \
	for case in skip_reset=rst_n skip_reset=trst_n core_reset_cycles=4; do \
	  log=$(RESET_X_DIR)/$(RESET_X_NAME)_$${case/=/_}.log; \
	  $(call RESET_X_POPPY,$<) $(RESET_X_ARGS) +$$case > $$log 2>&1; \
	  if $(call reset_x_verdict,$$log); then missed=$$((missed + 1)); echo "MISSED: passes with +$$case"; \
	  else echo "fails with +$$case: $$(grep -m 1 '^ERROR' $$log)"; fi; \
	done; \
	test $$missed -eq 0

# Throughput, latency and BIST figures of every run against the specification's targets
#
# make figures              after the runs of make bench
# make figures-selftest     each bad log in tests/cases must fail

FIGURES_BAD_LOGS := $(wildcard tests/cases/verif_figures_*.log)

.PHONY: figures figures-selftest
figures: bench
	@python3 scripts/bench_figures.py $(SIM_DIR)/logs

figures-selftest:
	@test -n "$(FIGURES_BAD_LOGS)" || { echo "no bad logs in tests/cases"; exit 1; }
	@mkdir -p $(SIM_DIR)
	@missed=0; \
	for log in $(FIGURES_BAD_LOGS); do \
	  if python3 scripts/bench_figures.py $$log > $(SIM_DIR)/figures_selftest.out 2>&1; then \
	    missed=$$((missed + 1)); echo "MISSED: $$log passes"; \
	  else echo "fails on $$log: $$(grep FAIL $(SIM_DIR)/figures_selftest.out | head -n 1 | tr -s ' ')"; fi; \
	done; \
	test $$missed -eq 0
