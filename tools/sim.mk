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

# Runs, in the order of design.json
SIM_RUNS := workload latency random1 random2 rings wake reset_core reset_reg reset_tap mbist mbist_abort
sim_args_random1 := +test=random +seed=1
sim_args_random2 := +test=random +seed=2
sim_args = $(if $(sim_args_$(1)),$(sim_args_$(1)),+test=$(1))

VERILATOR_FLAGS := --binary --timing -Wno-fatal --output-split 20000 -j $(SIM_JOBS) -CFLAGS $(SIM_CFLAGS)

# Pass when the last line of the run is BENCH PASS; the simulator's own report lines start with "- "
define sim_verdict
grep -v '^- ' $(1) | tail -n 1 | grep -qx 'BENCH PASS' && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' $(1)
endef

# Run every name in $(2) with binary $(1), logs in $(3); count passes and failures
define sim_run_all
passed=0; failed=0; \
for run in $(2); do \
  case $$run in random1) args="+test=random +seed=1";; random2) args="+test=random +seed=2";; *) args="+test=$$run";; esac; \
  start=$$(date +%s.%N); \
  $(1) $$args $(SIM_PERIOD) > $(3)/$$run.log 2>&1; \
  seconds=$$(awk -v a=$$start -v b=$$(date +%s.%N) 'BEGIN { printf "%.2f", b - a }'); \
  figures=$$(grep '^FIGURE' $(3)/$$run.log | cut -d' ' -f2- | tr '\n' ' '); \
  if $(call sim_verdict,$(3)/$$run.log); then passed=$$((passed + 1)); echo "PASS $$run ($$seconds s) $$figures"; \
  else failed=$$((failed + 1)); echo "FAIL $$run ($$seconds s), see $(3)/$$run.log"; fi; \
done; \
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
