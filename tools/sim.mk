# testbench runs in Verilator (two states) and Poppy (four states)

SIM_BUILD ?= build/tb
SIM_PERIOD_NS ?= 0.952
SIM_RUNS_FILE = tests/cases/bench_runs.txt
SIM_RUNS := $(shell awk 'NF {print $$1}' $(SIM_RUNS_FILE))

SIM_RTL = rtl/vsf_pkg.sv $(filter-out rtl/vsf_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SIM_MODELS = $(sort $(wildcard sim/*.sv))
SIM_BENCH = tb/vsf_tb.sv
SIM_BENCH_DEPS = $(wildcard tb/*.sv model/vsf_model_pkg.sv)

VERILATOR = verilator
VERILATOR_FLAGS = --binary --timing -Wno-fatal --timescale 1ns/1ps --top-module vsf_tb -Itb -Imodel -j 8
POPPY = poppy
POPPY_FLAGS = --timescale 1ns/1ps --top vsf_tb +incdir+tb +incdir+model
SIM_X_RUN = +test=reset

# a run passes when the last line that the bench prints is BENCH PASS;
# Verilator's own closing lines start with a dash
define sim_judge
	grep -v '^- ' $(1) | tail -n 1 | grep -qx 'BENCH PASS' && ! grep -q 'BENCH FAIL' $(1)
endef

$(SIM_BUILD)/obj/vsf_tb: $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH_DEPS)
	mkdir -p $(SIM_BUILD)
	$(VERILATOR) $(VERILATOR_FLAGS) -Mdir $(SIM_BUILD)/obj -o vsf_tb $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH) > $(SIM_BUILD)/verilate.log 2>&1 || { tail -n 20 $(SIM_BUILD)/verilate.log; exit 1; }

# random and all-ones start states, as the gate-level runs of sign-off use
$(SIM_BUILD)/obj_start/vsf_tb: $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH_DEPS)
	mkdir -p $(SIM_BUILD)
	$(VERILATOR) $(VERILATOR_FLAGS) --x-initial unique --x-assign unique -Mdir $(SIM_BUILD)/obj_start -o vsf_tb $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH) > $(SIM_BUILD)/verilate_start.log 2>&1 || { tail -n 20 $(SIM_BUILD)/verilate_start.log; exit 1; }

.PHONY: sim sim-build sim-x sim-starts model $(addprefix sim-,$(SIM_RUNS))

sim-build: $(SIM_BUILD)/obj/vsf_tb

sim: $(addprefix sim-,$(SIM_RUNS))

$(addprefix sim-,$(SIM_RUNS)): sim-%: $(SIM_BUILD)/obj/vsf_tb
	@plusargs="$$(awk '$$1 == "$*" {$$1 = ""; print}' $(SIM_RUNS_FILE))"; \
	start=$$(date +%s%N); \
	$(SIM_BUILD)/obj/vsf_tb $$plusargs +period_ns=$(SIM_PERIOD_NS) > $(SIM_BUILD)/$*.log 2>&1; \
	milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	if $(call sim_judge,$(SIM_BUILD)/$*.log); then \
	  printf 'run %-13s PASS  %6d ms  %s\n' $* $$milliseconds "$$(grep -h '^FIGURE' $(SIM_BUILD)/$*.log | tr '\n' ' ')"; \
	else \
	  printf 'run %-13s FAIL  %6d ms\n' $* $$milliseconds; grep -m 5 'ERROR' $(SIM_BUILD)/$*.log; exit 1; \
	fi

# every run from two random starts and from all ones
sim-starts: $(SIM_BUILD)/obj_start/vsf_tb
	@failed=0; \
	for run in $(SIM_RUNS); do \
	  plusargs="$$(awk -v name=$$run '$$1 == name {$$1 = ""; print}' $(SIM_RUNS_FILE))"; \
	  for start in "2 +verilator+seed+11" "2 +verilator+seed+12" "1"; do \
	    log=$(SIM_BUILD)/start_$${run}_$$(echo $$start | tr ' +' '__').log; \
	    $(SIM_BUILD)/obj_start/vsf_tb +verilator+rand+reset+$$start $$plusargs +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
	    if $(call sim_judge,$$log); then echo "run $$run start $$start PASS"; \
	    else echo "run $$run start $$start FAIL"; failed=1; fi; \
	  done; \
	done; \
	test $$failed = 0

# four states: no control output may be unknown once reset has acted
sim-x: $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH_DEPS)
	mkdir -p $(SIM_BUILD)
	@$(POPPY) sim $(POPPY_FLAGS) $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH) $(SIM_X_RUN) +period_ns=$(SIM_PERIOD_NS) > $(SIM_BUILD)/sim_x.log 2>&1; \
	status=$$?; \
	if [ $$status = 0 ] && $(call sim_judge,$(SIM_BUILD)/sim_x.log); then echo "four-state run PASS"; \
	else echo "four-state run FAIL (exit $$status)"; grep -m 5 'ERROR' $(SIM_BUILD)/sim_x.log; exit 1; fi

# the reference model alone on the hand-worked frames, each compared with the
# results that its file states
MODEL_CASES ?= $(sort $(wildcard tests/cases/model/*.txt))

model: model/vsf_model_pkg.sv model/vsf_model_run.sv $(MODEL_CASES)
	mkdir -p $(SIM_BUILD)
	@failed=0; \
	for case in $(MODEL_CASES); do \
	  log=$(SIM_BUILD)/model_$$(basename $$case .txt).log; \
	  $(POPPY) sim --timescale 1ns/1ps --top vsf_model_run +incdir+model model/vsf_model_run.sv +case=$$case > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status = 0 ] && tail -n 1 $$log | grep -q '^MODEL PASS' && ! grep -q '^MISMATCH' $$log; then \
	    echo "model $$case PASS  $$(tail -n 1 $$log | cut -d: -f2-)"; \
	  else \
	    echo "model $$case FAIL (exit $$status)"; grep -m 5 'MISMATCH' $$log; failed=1; \
	  fi; \
	done; \
	test -n "$(MODEL_CASES)" && test $$failed = 0

# four states on a netlist: the reset run with the cells and clock gates that
# the scan shift models, no delays, and the macro's model
GATES_X_FILES ?=
GATES_X_LOG ?= $(SIM_BUILD)/gates_x.log

gates-x:
	@test -n "$(GATES_X_FILES)" || { echo "gates-x: GATES_X_FILES names no netlist"; exit 1; }
	@$(PIN) $(SIM_GATES) $(POPPY_FLAGS) $(GATES_X_FILES) $(SIM_BENCH) $(SIM_X_RUN) +period_ns=$(SIM_PERIOD_NS) \
	  > $(GATES_X_LOG) 2>&1; status=$$?; \
	if [ $$status = 0 ] && $(call sim_judge,$(GATES_X_LOG)); then echo "four-state run on the netlist PASS"; \
	else echo "four-state run on the netlist FAIL (exit $$status)"; grep -m 5 'ERROR' $(GATES_X_LOG); exit 1; fi

.PHONY: gates-x
