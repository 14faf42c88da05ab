# synthesis, equivalence and scan shift; included after tools/tools.mk

BUILD ?= build
TOP ?= vsf
WINDOW_DEPTH ?= 14
RTL_FILES ?= rtl/vsf_pkg.sv $(filter-out rtl/vsf_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SYNTH_SDC ?= constraints/vsf_func.sdc
SYNTH_DIR ?= $(BUILD)/synth
FLOW_DIR ?= $(BUILD)/flow
FINAL_NETLIST ?= $(FLOW_DIR)/6_final.v
SCAN_NETLIST ?= $(FINAL_NETLIST)
SCAN_CHAINS ?= $(FLOW_DIR)/scan_chains.txt
SCAN_DIR ?= $(BUILD)/scan_shift
MACRO_MODELS ?= sim/fakeregfile_128x64.sv

comma := ,
empty :=
space := $(empty) $(empty)

# synthesis
$(SYNTH_DIR)/$(TOP).v: $(RTL_FILES) $(SYNTH_SDC) $(wildcard constraints/*.sdc) $(SYNTH_SCRIPT)
	mkdir -p $(SYNTH_DIR)
	$(SYNTH_RUN) out=$(SYNTH_DIR) sdc=$(SYNTH_SDC) depth=$(WINDOW_DEPTH) files="$(RTL_FILES)" $(SYNTH_SETTINGS) \
	  > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	grep -h "FLOW-040" $(SYNTH_DIR)/synth.log
	tail -1 $(SYNTH_DIR)/counts.txt

synth: $(SYNTH_DIR)/$(TOP).v

# equivalence with the RTL: scan outputs taken off both sides, scan_en held low.
# The checker refuses paths through links, so it runs in the real folder.
EQUIV_DIR = $(shell mkdir -p $(BUILD) && realpath $(BUILD))/equiv
EQUIV_LIBERTY = $(subst $(space),$(comma)$(space),$(strip $(patsubst %,'%',$(LIBERTY_SS))))

define equiv_run
	rm -rf $(EQUIV_DIR)/$(1)
	mkdir -p $(EQUIV_DIR)/$(1)/in
	$(SYNTH_REF) --top $(TOP) $(addprefix --lib ,$(LIBERTY_SS)) -G WINDOW_DEPTH=$(WINDOW_DEPTH) --remove-port scan_out \
	  -o $(EQUIV_DIR)/$(1)/in/ref.v --findings $(EQUIV_DIR)/$(1)/in/ref.found $(RTL_FILES) \
	  > $(EQUIV_DIR)/$(1)/ref.log 2>&1 || (cat $(EQUIV_DIR)/$(1)/ref.log; exit 1)
	python3 tools/remove_port.py --top $(TOP) --port scan_out $(2) $(EQUIV_DIR)/$(1)/in/net.v
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/$(1)/in/stages
	golden_x=$$(grep -qE '^(x|undriven|full_case|parallel_case)[[:space:]]' $(EQUIV_DIR)/$(1)/in/ref.found && echo dont_care || echo free); \
	sed -e "s|@TOP@|$(TOP)|g" -e "s|@LIBERTY@|$(EQUIV_LIBERTY)|" -e "s|@GOLDEN_X@|$$golden_x|" \
	  -e "s|@BUDGET@|$(EQUIV_BUDGET_S)|" -e "s|@THREADS@|$(THREADS)|" $(EQUIV_TEMPLATE) > $(EQUIV_DIR)/$(1)/job.yaml
	cd $(EQUIV_DIR)/$(1) && $(EQUIV_RUN) --config job.yaml > run.log 2>&1; status=$$?; tail -1 run.log; exit $$status
endef

equiv-synth: $(SYNTH_DIR)/$(TOP).v
	$(call equiv_run,synth,$(SYNTH_DIR)/$(TOP).v)

equiv-final: $(FINAL_NETLIST) $(SYNTH_DIR)/$(TOP).v
	$(call equiv_run,final,$(FINAL_NETLIST))

# scan shift through every chain of a netlist, gates without delays
scan-shift: $(SCAN_NETLIST) $(SCAN_CHAINS)
	rm -rf $(SCAN_DIR)
	mkdir -p $(SCAN_DIR)
	$(SYNTH_MODELS) $(addprefix --lib ,$(LIBERTY_SS)) -o $(SCAN_DIR)/cells.v > $(SCAN_DIR)/models.log 2>&1
	python3 tests/scan/scan_shift.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --cells $(SCAN_DIR)/cells.v \
	  $(addprefix --model ,$(MACRO_MODELS)) --bench tests/scan/scan_shift_tb.sv --out $(SCAN_DIR)
	$(SIM_GATES) -f $(SCAN_DIR)/scan_shift.f --top scan_shift_tb > $(SCAN_DIR)/sim.log 2>&1 \
	  || (tail -20 $(SCAN_DIR)/sim.log; exit 1)
	grep "^chain" $(SCAN_DIR)/sim.log
	grep -q "scan_shift_tb: done" $(SCAN_DIR)/sim.log

.PHONY: synth equiv-synth equiv-final scan-shift

# two netlists compared register by register, scan_en held low and the scan
# outputs taken off both; the exit status (0 equal, 1 different, other: no
# answer) goes to the folder's status file for the caller to judge
EQUIV_NETLISTS_DIR = $(shell mkdir -p $(BUILD) && realpath $(BUILD))/equiv_netlists

define equiv_netlists
	rm -rf $(EQUIV_NETLISTS_DIR)/$(1)
	mkdir -p $(EQUIV_NETLISTS_DIR)/$(1)/in
	python3 tools/remove_port.py --top $(TOP) --port scan_out $(2) $(EQUIV_NETLISTS_DIR)/$(1)/in/golden.v
	python3 tools/remove_port.py --top $(TOP) --port scan_out $(3) $(EQUIV_NETLISTS_DIR)/$(1)/in/candidate.v
	cd $(EQUIV_NETLISTS_DIR)/$(1) && $(EQUIV_RUN) in/golden.v in/candidate.v --top $(TOP) $(addprefix --lib ,$(LIBERTY_SS)) \
	  --paired --clock clk --clock pclk --const scan_en=0 --report report.json --log eqcheck.log \
	  --threads $(THREADS) --wall $(EQUIV_BUDGET_S) > run.log 2>&1; echo $$? > status; grep -v diagnosis run.log | tail -4
endef

# the points where they differ, with a witness each, in the flow's own form
EQUIV_POINTS = python3 tools/equiv_points.py
