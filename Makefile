.DEFAULT_GOAL := all

include tools/tools.mk
include tools/targets.mk
include tools/sim.mk
include tests/targets/targets.mk
include tests/power/compare.mk

FLOW_SDC ?= constraints/vsf_func.sdc
PLATFORM_DIR ?= $(BUILD)/platform
KIT_DIR ?= $(FLOW_HOME)/platforms/asap7
NETLIST ?= $(SYNTH_DIR)/$(TOP).v
KEYS = $(FLOW_DIR)/keys
LOGS = $(FLOW_DIR)/logs
REPORTS = $(FLOW_DIR)/reports

OPENROAD ?= openroad
KLAYOUT ?= klayout
PYTHON ?= python3
PICTURE_PYTHON ?= $(or $(PYTHON_EXE),python3)

export PLATFORM_DIR
export RESULTS_DIR = $(FLOW_DIR)
export NETLIST
export SDC = $(FLOW_SDC)
export FLOW_THREADS = $(THREADS)

$(if $(PNR_RUN),,$(error PNR_RUN is not set; tools/tools.mk defines it))

all: gds pictures

# a stage runs again when the content of its inputs changes, not their dates:
# each key file holds a hash of the inputs and the key of the stage before,
# and is rewritten only when that hash changes. The new hash goes to a file
# of its own and replaces the key by a rename, so that two makes that judge
# one key at once (the lanes of make signoff) cannot race on it.
define key_rule
$(KEYS)/$(1): $(2) FORCE
	@mkdir -p $(KEYS)
	@new=$$$$(mktemp $$@.new.XXXXXX) && sha256sum $(2) | sha256sum > $$$$new && \
	if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; echo "key: $(1) changed"; fi
endef

PLATFORM_INPUTS = flow/setup_tech.py $(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(KIT_DIR)/setRC.tcl \
  $(KIT_DIR)/rcx_patterns.rules $(KIT_DIR)/openRoad/make_tracks.tcl $(KIT_DIR)/KLayout/asap7.lyt
COMMON_INPUTS = flow/settings.tcl $(wildcard constraints/*.sdc)

$(eval $(call key_rule,platform,$(PLATFORM_INPUTS)))
$(eval $(call key_rule,floorplan,$(NETLIST) $(COMMON_INPUTS) flow/floorplan.tcl $(wildcard flow/scan_swap.tcl) $(KEYS)/platform))
$(eval $(call key_rule,pdn,$(COMMON_INPUTS) flow/pdn.tcl $(KEYS)/floorplan))
$(eval $(call key_rule,place,$(COMMON_INPUTS) flow/place.tcl $(wildcard flow/ready_split.tcl flow/spares.tcl flow/scan_stitch.tcl) $(KEYS)/pdn))
$(eval $(call key_rule,cts,$(COMMON_INPUTS) flow/cts.tcl $(KEYS)/place))
$(eval $(call key_rule,groute,$(COMMON_INPUTS) flow/groute.tcl $(KEYS)/cts))
$(eval $(call key_rule,droute,$(COMMON_INPUTS) flow/droute.tcl $(KEYS)/groute))
$(eval $(call key_rule,final,$(COMMON_INPUTS) flow/final.tcl $(KEYS)/droute))
$(eval $(call key_rule,gds,flow/merge_gds.py $(KEYS)/final))
$(eval $(call key_rule,eco,$(COMMON_INPUTS) flow/eco.tcl $(KEYS)/final))

# derived technology
$(PLATFORM_DIR)/.done: $(KEYS)/platform
	rm -rf $(PLATFORM_DIR)
	$(PYTHON) flow/setup_tech.py --kit $(KIT_DIR) --out $(PLATFORM_DIR)
	touch $@

platform: $(PLATFORM_DIR)/.done

# layout stages
define run_stage
	@mkdir -p $(LOGS) $(REPORTS)
	$(PNR_RUN) flow/$(1).tcl > $(LOGS)/$(2).log 2>&1 || (tail -30 $(LOGS)/$(2).log; exit 1)
	@cat $(REPORTS)/$(2).summary.rpt 2>/dev/null | head -8 || true
endef

$(FLOW_DIR)/1_floorplan.odb: $(KEYS)/floorplan | $(PLATFORM_DIR)/.done
	$(call run_stage,floorplan,1_floorplan)

$(FLOW_DIR)/2_pdn.odb: $(KEYS)/pdn | $(FLOW_DIR)/1_floorplan.odb
	$(call run_stage,pdn,2_pdn)

$(FLOW_DIR)/3_place.odb $(FLOW_DIR)/scan_chains.txt &: $(KEYS)/place | $(FLOW_DIR)/2_pdn.odb
	$(call run_stage,place,3_place)

$(FLOW_DIR)/4_cts.odb: $(KEYS)/cts | $(FLOW_DIR)/3_place.odb
	$(call run_stage,cts,4_cts)

$(FLOW_DIR)/5_1_groute.odb: $(KEYS)/groute | $(FLOW_DIR)/4_cts.odb
	$(call run_stage,groute,5_1_groute)

$(FLOW_DIR)/5_2_droute.odb: $(KEYS)/droute | $(FLOW_DIR)/5_1_groute.odb
	$(call run_stage,droute,5_2_droute)

$(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.v $(FLOW_DIR)/6_final.def &: $(KEYS)/final | $(FLOW_DIR)/5_2_droute.odb
	$(call run_stage,final,6_final)

define merge_gds
	$(KLAYOUT) -zz -r flow/merge_gds.py -rd platform=$(PLATFORM_DIR) -rd def_file=$(1) \
	  -rd gds_file=$(2) -rd lef_files="$(addprefix $(PLATFORM_DIR)/lef/,asap7_tech_1x_201209.lef \
	  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_128x64.lef)" \
	  -rd cell_gds="$(addprefix $(PLATFORM_DIR)/gds/,asap7sc7p5t_28_L_220121a.gds asap7sc7p5t_28_SL_220121a.gds)" \
	  > $(3) 2>&1 || (tail -20 $(3); exit 1)
endef

$(FLOW_DIR)/6_final.gds: $(KEYS)/gds | $(FLOW_DIR)/6_final.odb
	$(call merge_gds,$(FLOW_DIR)/6_final.def,$@,$(LOGS)/6_final_gds.log)

$(FLOW_DIR)/7_eco.odb: $(KEYS)/eco | $(FLOW_DIR)/6_final.odb
	$(call run_stage,eco,7_eco)

floorplan: $(FLOW_DIR)/1_floorplan.odb
pdn: $(FLOW_DIR)/2_pdn.odb
place: $(FLOW_DIR)/3_place.odb
cts: $(FLOW_DIR)/4_cts.odb
groute: $(FLOW_DIR)/5_1_groute.odb
droute: $(FLOW_DIR)/5_2_droute.odb
final: $(FLOW_DIR)/6_final.odb
gds: $(FLOW_DIR)/6_final.gds
eco: $(FLOW_DIR)/7_eco.odb

# pictures from each stage's DEF, with the supply nets hidden but on the power grid's own
$(REPORTS)/%.png: $(FLOW_DIR)/%.odb
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_DIR)/$*.def PICTURE_PNG=$@ \
	  PICTURE_HIDE=$(if $(filter 2_pdn,$*),,Nets/Power$(comma)Nets/Ground) \
	  $(OPENROAD) -no_splash -gui flow/picture.tcl > $(LOGS)/$*_picture.log 2>&1 || (tail -5 $(LOGS)/$*_picture.log; exit 1)
	test -s $@

# the placement with each unit's cells in a colour of its own
$(REPORTS)/3_place_units.png: $(FLOW_DIR)/3_place.odb flow/unit_picture.py
	$(PICTURE_PYTHON) flow/unit_picture.py --def $(FLOW_DIR)/3_place.def --png $@ \
	  $(addprefix --lef $(PLATFORM_DIR)/lef/,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_128x64.lef) \
	  > $(LOGS)/3_place_units.log 2>&1 || (tail -5 $(LOGS)/3_place_units.log; exit 1)

# the named port and insert paths of a stage: make port-paths PATHS_STAGE=3_place
PATHS_STAGE ?= 6_final
port-paths: $(FLOW_DIR)/$(PATHS_STAGE).odb
	PATHS_STAGE=$(PATHS_STAGE) $(PNR_RUN) flow/port_paths.tcl > $(LOGS)/$(PATHS_STAGE)_port_paths.log 2>&1 \
	  || (tail -20 $(LOGS)/$(PATHS_STAGE)_port_paths.log; exit 1)
	cat $(REPORTS)/$(PATHS_STAGE).port_paths.rpt

.PHONY: port-paths

# the worst setup and hold path to the macros' inputs of a stage in one mode
# and corner, on the parasitics of a sign-off run:
# make macro-paths MACRO_RUN=build/signoff/vsf MACRO_MODE=func MACRO_CORNER=FF
MACRO_STAGE ?= 6_final
MACRO_MODE ?= func
MACRO_CORNER ?= SS
MACRO_RUN ?= $(BUILD)/signoff/vsf
macro-paths: $(FLOW_DIR)/$(MACRO_STAGE).odb
	MACRO_STAGE=$(MACRO_STAGE) MACRO_MODE=$(MACRO_MODE) MACRO_CORNER=$(MACRO_CORNER) \
	  MACRO_SPEF=$(MACRO_RUN)/parasitics/$(MACRO_CORNER).spef MACRO_SDC=constraints/vsf_$(MACRO_MODE).sdc \
	  MACRO_EXTRA_SDC=constraints/vsf_macro.sdc MACRO_REPORT=$(REPORTS)/$(MACRO_STAGE).macro_paths_$(MACRO_MODE)_$(MACRO_CORNER).rpt \
	  $(PNR_RUN) flow/macro_paths.tcl > $(LOGS)/$(MACRO_STAGE)_macro_paths.log 2>&1 || (tail -20 $(LOGS)/$(MACRO_STAGE)_macro_paths.log; exit 1)

.PHONY: macro-paths

# static drop of a stage at the typical corner with every cell at IR_ACTIVITY,
# the macros at their budget: make ir-estimate IR_STAGE=3_place
IR_STAGE ?= 3_place
IR_ACTIVITY ?= 0.2
ir-estimate: $(FLOW_DIR)/$(IR_STAGE).odb
	IR_STAGE=$(IR_STAGE) IR_ACTIVITY=$(IR_ACTIVITY) $(PIN) $(OPENROAD) -no_splash -threads $(THREADS) -exit flow/ir.tcl \
	  > $(LOGS)/$(IR_STAGE)_ir.log 2>&1 || (tail -20 $(LOGS)/$(IR_STAGE)_ir.log; exit 1)
	head -3 $(REPORTS)/$(IR_STAGE).ir.rpt

.PHONY: ir-estimate

pictures: $(addprefix $(REPORTS)/,1_floorplan.png 2_pdn.png 3_place.png 3_place_units.png 6_final.png)

# hand-off views for the chip, from the final database: the parasitics as
# sign-off extracts them, each corner's Liberty view and each mode's
# constraints in a session of their own, the abstract with the slow corner,
# and the GDS and the proved netlist as the flow wrote them
VIEWS_DIR ?= $(BUILD)/handoff
VIEW_RESULTS ?= $(FLOW_DIR)
VIEW_STAGE ?= 6_final
VIEW_ENV = RESULTS_DIR=$(VIEW_RESULTS) VIEW_STAGE=$(VIEW_STAGE) VIEWS_DIR=$(VIEWS_DIR)
VIEW_CORNERS = ss tt ff
VIEW_MODES = func shift
VIEW_RULES ?= $(KIT_DIR)/rcx_patterns.rules

VIEW_LOGS ?= $(LOGS)

define view_log
	@mkdir -p $(VIEWS_DIR) $(VIEW_LOGS)
	$(2) > $(VIEW_LOGS)/handoff_$(1).log 2>&1 || (tail -20 $(VIEW_LOGS)/handoff_$(1).log; exit 1)
endef

$(VIEWS_DIR)/vsf.spef: $(VIEW_RESULTS)/$(VIEW_STAGE).def flow/handoff.tcl | $(PLATFORM_DIR)/.done
	$(call view_log,spef,VIEW_STEP=parasitics VIEW_RULES=$(VIEW_RULES) $(VIEW_ENV) \
	  $(PIN) $(OPENROAD) -no_splash -threads $(THREADS) -exit flow/handoff.tcl)
	test -s $@

$(VIEWS_DIR)/vsf_%.lib: $(VIEW_RESULTS)/$(VIEW_STAGE).odb $(VIEWS_DIR)/vsf.spef flow/handoff.tcl $(COMMON_INPUTS)
	$(call view_log,$*,VIEW_STEP=timing VIEW_PROCESS=$$(echo $* | tr a-z A-Z) $(VIEW_ENV) \
	  $(PNR_RUN) flow/handoff.tcl)
	test -s $@

$(VIEWS_DIR)/vsf_%.sdc: $(VIEW_RESULTS)/$(VIEW_STAGE).def $(VIEWS_DIR)/vsf.spef flow/handoff.tcl $(COMMON_INPUTS)
	$(call view_log,$*,VIEW_STEP=constraints VIEW_MODE=$* VIEW_PROCESS=SS $(VIEW_ENV) \
	  $(PIN) $(OPENROAD) -no_splash -threads $(THREADS) -exit flow/handoff.tcl)
	test -s $@

$(VIEWS_DIR)/vsf.lef: $(VIEWS_DIR)/vsf_ss.lib
	test -s $@

$(VIEWS_DIR)/vsf.gds: $(VIEW_RESULTS)/$(VIEW_STAGE).gds
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/vsf.v: $(FINAL_NETLIST)
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

# a layout with spare clusters (release 1.3) hands off the list of its spares
SPARE_LIST_SCRIPT = $(wildcard flow/spare_list.py)
SPARE_LIST_FLAGS ?=
SPARE_LIST = $(if $(SPARE_LIST_SCRIPT),$(VIEWS_DIR)/vsf_spares.txt)

$(VIEWS_DIR)/vsf_spares.txt: $(VIEW_RESULTS)/$(VIEW_STAGE).def $(SPARE_LIST_SCRIPT) | $(PLATFORM_DIR)/.done
	@mkdir -p $(VIEWS_DIR)
	$(TARGETS_PYTHON) flow/spare_list.py --def $< $(TARGETS_LEFS) $(SPARE_LIST_FLAGS) --out $@

VIEWS = $(addprefix $(VIEWS_DIR)/,vsf.gds vsf.v vsf.spef vsf.lef $(VIEW_CORNERS:%=vsf_%.lib) $(VIEW_MODES:%=vsf_%.sdc)) $(SPARE_LIST)

handoff: $(VIEWS)
	ls -l $(VIEWS_DIR)

# the checker, each mode's written constraints read back against the
# project's own at SS, and the views read back in a top against the block's
# own timing at every corner
HANDOFF_CHECK_DIR ?= $(BUILD)/handoff_check
HANDOFF_TIMING = tests/handoff/paths.tcl flow/settings.tcl

define handoff_session
	@mkdir -p $(HANDOFF_CHECK_DIR)
	$(2) HANDOFF_FIGURES=$@ $(PIN) $(OPENROAD) -no_splash -threads $(THREADS) -exit $(3) \
	  > $(HANDOFF_CHECK_DIR)/$(1).log 2>&1 || (tail -20 $(HANDOFF_CHECK_DIR)/$(1).log; exit 1)
endef

# project_MODE_CORNER and written_MODE_CORNER: the flat block on the hand-off
# netlist and parasitics, with the project's constraints or the written ones
$(HANDOFF_CHECK_DIR)/project_%.txt: $(VIEWS_DIR)/vsf.v $(VIEWS_DIR)/vsf.spef $(COMMON_INPUTS) \
  tests/handoff/block_timing.tcl $(HANDOFF_TIMING)
	$(call handoff_session,project_$*,HANDOFF_CORNER=$$(echo $(lastword $(subst _, ,$*)) | tr a-z A-Z) \
	  HANDOFF_SDC="constraints/vsf_$(firstword $(subst _, ,$*)).sdc constraints/vsf_macro.sdc" $(if $(filter func_%,$*),HANDOFF_ARCS=1) \
	  HANDOFF_NETLIST=$(VIEWS_DIR)/vsf.v HANDOFF_SPEF=$(VIEWS_DIR)/vsf.spef,tests/handoff/block_timing.tcl)

$(HANDOFF_CHECK_DIR)/written_%.txt: $(VIEWS_DIR)/vsf.v $(VIEWS_DIR)/vsf.spef $(VIEW_MODES:%=$(VIEWS_DIR)/vsf_%.sdc) \
  tests/handoff/block_timing.tcl $(HANDOFF_TIMING)
	$(call handoff_session,written_$*,HANDOFF_CORNER=$$(echo $(lastword $(subst _, ,$*)) | tr a-z A-Z) \
	  HANDOFF_SDC=$(VIEWS_DIR)/vsf_$(firstword $(subst _, ,$*)).sdc \
	  HANDOFF_NETLIST=$(VIEWS_DIR)/vsf.v HANDOFF_SPEF=$(VIEWS_DIR)/vsf.spef,tests/handoff/block_timing.tcl)

$(HANDOFF_CHECK_DIR)/view_%.txt: $(HANDOFF_CHECK_DIR)/project_func_%.txt $(VIEWS_DIR)/vsf_%.lib $(VIEWS_DIR)/vsf.lef \
  tests/handoff/readback.tcl tests/handoff/vsf_top.v tests/handoff/vsf_top.sdc $(HANDOFF_TIMING)
	$(call handoff_session,view_$*,HANDOFF_CORNER=$$(echo $* | tr a-z A-Z) HANDOFF_BLOCK=$< \
	  HANDOFF_LIBERTY=$(VIEWS_DIR)/vsf_$*.lib HANDOFF_LEF=$(VIEWS_DIR)/vsf.lef,tests/handoff/readback.tcl)

HANDOFF_FIGURES = $(addprefix $(HANDOFF_CHECK_DIR)/,$(sort $(VIEW_MODES:%=project_%_ss.txt) \
  $(VIEW_CORNERS:%=project_func_%.txt)) $(VIEW_MODES:%=written_%_ss.txt) $(VIEW_CORNERS:%=view_%.txt))

handoff-check: $(VIEWS) $(HANDOFF_FIGURES)
	@failed=""; \
	$(TARGETS_PYTHON) tests/handoff/check_views.py --views $(VIEWS_DIR) --routed-def $(VIEW_RESULTS)/$(VIEW_STAGE).def \
	  --sources $(REPORTS)/power_sources.toml --proved-netlist $(FINAL_NETLIST) --flow-gds $(VIEW_RESULTS)/$(VIEW_STAGE).gds \
	  --layer-map $(PLATFORM_DIR)/KLayout/asap7.lyt --kit-libraries $(PLATFORM_DIR)/lib/NLDM || failed="$$failed views"; \
	$(TARGETS_PYTHON) tests/handoff/compare_timing.py --dir $(HANDOFF_CHECK_DIR) \
	  --modes $(VIEW_MODES) --corners $(VIEW_CORNERS) || failed="$$failed timing"; \
	$(if $(SPARE_LIST),$(MAKE) --no-print-directory targets-spares TARGETS_ROUTED_DEF=$(VIEW_RESULTS)/$(VIEW_STAGE).def \
	  TARGETS_SPARE_LIST=$(SPARE_LIST) TARGETS_DIR=$(HANDOFF_CHECK_DIR) || failed="$$failed spares";) \
	if [ -n "$$failed" ]; then echo "handoff-check failed:$$failed"; exit 1; fi; \
	echo "handoff-check: every check passed"

clean-flow:
	rm -rf $(FLOW_DIR) $(PLATFORM_DIR)

FORCE:

.PHONY: all platform floorplan pdn place cts groute droute final gds eco pictures handoff handoff-check clean-flow FORCE

# continuous integration: bench, mutants and coverage, the flow at full size, its
# violations and slack, equivalence, the early constraint check, and the
# floorplan and scan targets; then the frozen DEF against release 1.0. ECO 2's
# patched copy runs its bench, mutants and coverage beside it. Then, side by
# side on pinned CPU sets, since each needs only the 1.0 database: ECO 1 on
# the routed database (its stage, its violations and slack, the patched
# copy's bench, mutants and coverage, and its netlist against the patched
# RTL); speed grade 1150 through detailed routing (its violations and slack,
# its early constraint check, its bench at 0.868 ns, its outline and pins
# against release 1.0, and its netlist against its RTL); the base with spares
# of release 1.3 the same way, with its spare and scan targets; and, once the
# base is built, ECO 2's metal stage on it with its checks. Each keeps eight
# threads, so that its layout is the one that make builds.
# Release 1.5's function checks and its comparison with 1.4 run beside
# 1.0's build, and its layout with its checks beside the others.
CI_ECO1_CPUS ?= 0-2
CI_1150_CPUS ?= 3-6
CI_SPARES_CPUS ?= 7-10
CI_POWER_CPUS ?= 11-14
CI_ECO2_FUNCTION_CPUS ?= 8-10
CI_POWER_FUNCTION_CPUS ?= 11-14
CI_ECO2_CPUS ?= 7-10

# Survivors 0, 28 and 108 of the mutant check, proved by k-induction to
# change no signal of their unit, on the sorter and window or the spill unit
# with their neighbours free; each property is also run on a reachable
# instance of its mutant, where it must fail, and its covers must be reached.
# The window and sorter are those of every release, the spill unit that of
# releases 1.0 to 1.4.
MUTANT_PROOFS_DIR ?= $(BUILD)/mutant_proofs
mutant-proofs:
	$(PYTHON) tests/mutants/run_proofs.py --out $(MUTANT_PROOFS_DIR) --jobs 4

# in CI, beside ECO 2's function checks
ci-mutant-proofs:
	taskset -c $(CI_ECO2_FUNCTION_CPUS) $(PYTHON) tests/mutants/run_proofs.py --out $(MUTANT_PROOFS_DIR) --jobs 3

.PHONY: mutant-proofs ci-mutant-proofs

# the patched copies are made first, since two makes that both judge a copy's
# key at once would race on its key file
test:
	$(MAKE) -j1 eco2-src power-src schedule-bad
	$(MAKE) -j4 --output-sync=recurse test-frozen test-eco2-function test-power-function ci-mutant-proofs
	$(MAKE) -j5 --output-sync=recurse test-eco1 test-1150 test-spares test-eco2 test-power

test-frozen:
	$(PIN) signoff run signoff/vsf.toml --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/ci-function
	$(MAKE) final
	python3 tests/ci/flow_check.py --summary $(FLOW_DIR)/reports/6_final.summary.rpt --drc $(FLOW_DIR)/reports/5_2_droute.drc.rpt
	$(MAKE) equiv-final
	$(PIN) signoff run signoff/vsf.toml --early $(FLOW_DIR)/3_place.def --out $(BUILD)/signoff/ci-early
	$(MAKE) targets-ci
	$(MAKE) frozen-check

# the patched copy of ECO 2 needs no layout, so its function checks run on
# the CPUs that release 1.0's build leaves idle
test-eco2-function:
	@test -f $(E2_SRC)/.done || { echo "test-eco2-function: make eco2-src first"; exit 1; }
	taskset -c $(CI_ECO2_FUNCTION_CPUS) signoff run signoff/vsf_eco2.toml --only lock,design,bench,mutants,coverage \
	  --out $(BUILD)/signoff/ci-eco2-function

test-eco1:
	$(MAKE) -j1 eco1 CPUS=$(CI_ECO1_CPUS)
	$(MAKE) -j1 eco1-check
	python3 tests/ci/flow_check.py --summary $(ECO_FLOW)/reports/7_eco.summary.rpt --drc $(ECO_FLOW)/reports/7_eco.drc.rpt
	taskset -c $(CI_ECO1_CPUS) signoff run signoff/vsf_eco1.toml --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/ci-eco1-function
	$(MAKE) -j1 eco1-equiv CPUS=$(CI_ECO1_CPUS)

test-1150:
	$(MAKE) -j1 g1150-gds CPUS=$(CI_1150_CPUS)
	$(MAKE) -j1 g1150-check
	python3 tests/ci/flow_check.py --name vsf_1150 --summary $(G_FLOW)/reports/6_final.summary.rpt --drc $(G_FLOW)/reports/5_2_droute.drc.rpt
	taskset -c $(CI_1150_CPUS) signoff run signoff/vsf_1150.toml --early $(G_FLOW)/3_place.def --out $(BUILD)/signoff/ci-1150-early
	taskset -c $(CI_1150_CPUS) signoff run signoff/vsf_1150.toml --only lock,design,bench,frozen --out $(BUILD)/signoff/ci-1150-function
	$(MAKE) -j1 g1150-equiv-final CPUS=$(CI_1150_CPUS)

# the base of release 1.3 is built once, for its own checks and for ECO 2
ci-spares-gds:
	$(MAKE) -j1 spares-gds CPUS=$(CI_SPARES_CPUS)

test-spares: ci-spares-gds
	$(MAKE) -j1 spares-check
	python3 tests/ci/flow_check.py --name vsf_1150_spares --summary $(S_FLOW)/reports/6_final.summary.rpt --drc $(S_FLOW)/reports/5_2_droute.drc.rpt
	$(S_MAKE) -j1 targets-ci
	taskset -c $(CI_SPARES_CPUS) signoff run signoff/vsf_1150_spares.toml --early $(S_FLOW)/3_place.def --out $(BUILD)/signoff/ci-spares-early
	taskset -c $(CI_SPARES_CPUS) signoff run signoff/vsf_1150_spares.toml --only lock,design,bench,frozen --out $(BUILD)/signoff/ci-spares-function
	$(MAKE) -j1 spares-equiv-final CPUS=$(CI_SPARES_CPUS)

# ECO 2's metal stage on the base, then its early and frozen checks beside
# its own checks and the netlist proof
test-eco2: ci-spares-gds
	$(MAKE) -j1 eco2 CPUS=$(CI_ECO2_CPUS)
	$(MAKE) -j1 eco2-check
	python3 tests/ci/flow_check.py --name vsf_eco2 --summary $(E2_FLOW)/reports/7_eco.summary.rpt --drc $(E2_FLOW)/reports/7_eco.drc.rpt
	$(MAKE) -j3 --output-sync=recurse ci-eco2-early ci-eco2-frozen ci-eco2-checks

ci-eco2-early:
	taskset -c $(CI_ECO2_CPUS) signoff run signoff/vsf_eco2.toml --early $(E2_FLOW)/7_1_patch.def --out $(BUILD)/signoff/ci-eco2-early

ci-eco2-frozen:
	taskset -c $(CI_ECO2_CPUS) signoff run signoff/vsf_eco2.toml --only lock,design,bench,frozen --out $(BUILD)/signoff/ci-eco2-frozen

ci-eco2-checks:
	$(MAKE) -j1 eco2-masks CPUS=$(CI_ECO2_CPUS)
	$(E2_MAKE) -j1 targets-spares $(E2_TARGETS)
	$(MAKE) -j1 eco2-scan-shift eco2-gates-x CPUS=$(CI_ECO2_CPUS)
	$(MAKE) -j1 eco2-synth eco2-equiv CPUS=$(CI_ECO2_CPUS)

# release 1.5: the bench, mutants and coverage of its RTL and the spill and
# bank comparison with 1.4 need no layout
test-power-function:
	@test -f $(E2_SRC)/.done -a -f $(P_SRC)/.done || { echo "test-power-function: make eco2-src power-src first"; exit 1; }
	taskset -c $(CI_POWER_FUNCTION_CPUS) signoff run signoff/vsf_1150_power.toml --only lock,design,bench,mutants,coverage \
	  --out $(BUILD)/signoff/ci-power-function
	$(MAKE) -j1 power-compare-bad COMPARE_OLD=$(E2_SRC)/rtl COMPARE_NEW=$(P_SRC)/rtl COMPARE_MODELS=$(P_SRC)/sim \
	  COMPARE_DIR=$(P_DIR)/compare PIN="taskset -c $(CI_POWER_FUNCTION_CPUS)"

# release 1.5's layout from 1.0's pins, its violations and slack, its DEF,
# floorplan, scan and spare targets, the early and frozen checks, and its
# netlist against its RTL
test-power:
	$(MAKE) -j1 power-gds CPUS=$(CI_POWER_CPUS)
	$(MAKE) -j1 power-check
	python3 tests/ci/flow_check.py --name vsf_1150_power --summary $(P_FLOW)/reports/6_final.summary.rpt --drc $(P_FLOW)/reports/5_2_droute.drc.rpt
	$(P_MAKE) -j1 targets-ci
	taskset -c $(CI_POWER_CPUS) signoff run signoff/vsf_1150_power.toml --early $(P_FLOW)/3_place.def --out $(BUILD)/signoff/ci-power-early
	taskset -c $(CI_POWER_CPUS) signoff run signoff/vsf_1150_power.toml --only lock,design,bench,frozen --out $(BUILD)/signoff/ci-power-frozen
	$(MAKE) -j1 power-equiv-final CPUS=$(CI_POWER_CPUS)

.PHONY: test-frozen test-eco2-function test-eco1 test-1150 ci-spares-gds test-spares test-eco2 ci-eco2-early ci-eco2-frozen ci-eco2-checks \
  test-power-function test-power

# every level from a clean checkout to GDS, the own checks and the sign-off,
# for each release: the frozen design, ECO 1, speed grade 1150, the base with
# spares of release 1.3, ECO 2 and release 1.5
OWN_CHECKS = frozen-check targets scan-shift equiv-final sim-x sim-starts handoff-check
ECO_OWN_CHECKS = eco1-check eco1-targets eco1-scan-shift eco1-equiv eco1-sim-x eco1-sim-starts eco1-handoff-check
SIGNOFF_FLAGS ?=

define signoff_run
	@failed=""; \
	for check in $(2); do \
	  echo "own check: $$check"; \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	signoff run signoff/$(1).toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(1) || failed="$$failed sign-off"; \
	if [ -n "$$failed" ]; then echo "signoff $(1): failed:$$failed"; exit 1; fi; \
	echo "signoff $(1): every own check passed, and sign-off did not fail"
endef

signoff-frozen: gds handoff
	$(call signoff_run,vsf,$(OWN_CHECKS))

signoff-eco1: eco1 eco1-handoff
	$(call signoff_run,vsf_eco1,$(ECO_OWN_CHECKS))

signoff-1150: g1150 g1150-handoff
	$(call signoff_run,vsf_1150,$(G_OWN_CHECKS))

signoff-spares: spares spares-handoff
	$(call signoff_run,vsf_1150_spares,$(S_OWN_CHECKS))

# make signoff runs the six releases' parts in two lanes side by side, each on
# a CPU set of its own with THREADS threads, since one sign-off peaks at about
# 16 GiB and three at once exhaust the machine's 48 GiB. Lane A builds
# release 1.0's layout, whose DEF gives every later layout its pins, then
# runs 1.0, 1.1 (on 1.0's routed database) and 1.2; lane B synthesizes 1.2
# while 1.0's layout is built, then runs 1.3, 1.4 (on 1.3's routed database)
# and 1.5. Every part runs whatever the others did; the schedule's table
# (each step's wall time and peak memory) and every failure are listed at
# the end. The patched copies are made first, before the lanes judge them.
SIGNOFF_LANE_A ?= 0-7
SIGNOFF_LANE_B ?= 8-14
SIGNOFF_SCHEDULE = $(BUILD)/signoff/schedule

# the scheduler run on a stand-in for make, with a step that fails: it must
# run every step, wait where told, and exit 1 naming the failed step
schedule-bad:
	sh tests/schedule/schedule_bad.sh $(BUILD)/signoff/schedule-bad

signoff:
	$(MAKE) --no-print-directory -j1 eco1-src g1150-src spares-src eco2-src power-src
	$(PYTHON) signoff/schedule.py --out $(SIGNOFF_SCHEDULE) --threads $(THREADS) --make $(MAKE) \
	  --lane A=$(SIGNOFF_LANE_A):final,signoff-frozen,signoff-eco1,signoff-1150 \
	  --lane B=$(SIGNOFF_LANE_B):g1150-synth,@final,signoff-spares,signoff-eco2,signoff-power

# a released database's final DEF is byte for byte that of its release:
# 1.0's 6_final.def, ECO 1's 7_eco.def of release 1.1, and the grade's
# 6_final.def of release 1.2
FROZEN_DEF_SHA256 = eco/frozen_def.sha256
ECO1_DEF_SHA256 = eco/eco1_def.sha256
G1150_DEF_SHA256 = grade1150/def.sha256
SPARES_DEF_SHA256 = spares/def.sha256
ECO2_DEF_SHA256 = eco/eco2/def.sha256

define def_check
	@expected=$$(awk '{print $$1}' $(2)); \
	built=$$(sha256sum $(1) | awk '{print $$1}'); \
	if [ -n "$$expected" ] && [ "$$built" = "$$expected" ]; then echo "$@: $(notdir $(1)) is that of release $(3) PASS"; \
	else echo "$@: $(notdir $(1)) is $$built, release $(3) has $$expected FAIL"; exit 1; fi
endef

frozen-check: $(FLOW_DIR)/6_final.def
	$(call def_check,$(FLOW_DIR)/6_final.def,$(FROZEN_DEF_SHA256),1.0)

.PHONY: test schedule-bad signoff signoff-frozen signoff-eco1 signoff-1150 signoff-spares frozen-check eco1-check g1150-check spares-check

# short excerpts of a whole sign-off run for its run record, committed:
# make excerpts EXCERPT_NAME=signoff-N
EXCERPT_RUN ?= $(BUILD)/signoff/vsf
excerpts:
	$(PYTHON) flow/report_excerpts.py --run $(EXCERPT_RUN) --name $(EXCERPT_NAME) --out runs/$(EXCERPT_NAME)

.PHONY: excerpts

# the Floorplan document's placement picture, committed
doc/placement_units.png: $(REPORTS)/3_place_units.png
	cp $< $@

# the Floorplan document's placement picture of release 1.3, with the spare
# clusters in black, committed
doc/placement_spares.png: spares-pictures
	cp $(S_FLOW)/reports/3_place_units.png $@

# the README's picture, committed: the final layout without the power grid
doc/layout.png: $(FLOW_DIR)/6_final.def
	PLATFORM_DIR=$(PLATFORM_DIR) QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=640 \
	  PICTURE_HIDE="Nets/Power,Nets/Ground,Layers/M7,Layers/M6,Layers/M5" $(OPENROAD) -no_splash -gui flow/picture.tcl > $(LOGS)/readme_picture.log 2>&1

# ECO 1 on the 1.0 database. The frozen sources are copied to ECO_SRC with
# eco/*.patch applied, and the copy builds into ECO_DIR through its own build
# link. The ECO stage then patches the frozen final database.
ECO_DIR = $(BUILD)/eco1
ECO_SRC = $(ECO_DIR)/src
ECO_FLOW = $(ECO_DIR)/flow
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_SOURCES = Makefile design.json $(sort $(shell find rtl tb model sim constraints tools tests -type f))
ECO_MAKE = $(MAKE) --no-print-directory -C $(ECO_SRC)

$(eval $(call key_rule,eco1_src,$(ECO_SOURCES) $(ECO_PATCHES)))

$(ECO_SRC)/.done: $(KEYS)/eco1_src
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp --parents $(ECO_SOURCES) $(ECO_SRC)
	ln -s .. $(ECO_SRC)/build
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; done
	touch $@

eco1-src: $(ECO_SRC)/.done

# the patched copy synthesized with the frozen settings, again only when the
# patched RTL or the synthesis settings change
ECO_SYNTH_INPUTS = $(RTL_FILES) $(SYNTH_SCRIPT) constraints/*.sdc tools/tools.mk tools/targets.mk

$(ECO_DIR)/synth/$(TOP).v: $(ECO_SRC)/.done
	@inputs=$$(cd $(ECO_SRC) && sha256sum $(ECO_SYNTH_INPUTS) | sha256sum); \
	if [ -f $@ ] && [ "$$inputs" = "$$(cat $(ECO_DIR)/synth/inputs.sha256 2>/dev/null)" ]; then \
	  echo "eco1: the synthesis inputs of the patched copy are unchanged"; \
	else \
	  $(ECO_MAKE) -B synth && echo "$$inputs" > $(ECO_DIR)/synth/inputs.sha256; \
	fi

eco1-synth: $(ECO_DIR)/synth/$(TOP).v

.PHONY: eco1-src eco1-synth

# The registers whose next state changed are found by comparing the frozen
# database's netlist with the resynthesized one. flow/eco_cones.py writes the
# patch for them, and the patched netlist is proved equal to the resynthesized
# one. The comparison names only a few differences at a time, so the points
# that the proof still finds are added, for up to ECO_ROUNDS rounds.
ECO_ROUNDS = 10
ECO_LIBERTY = $(wildcard $(addprefix $(PLATFORM_DIR)/lib/NLDM/,$(foreach vt,LVT SLVT,asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) fakeregfile_128x64.lib))
ECO_NEW_NETLIST = $(ECO_DIR)/synth/$(TOP).v

$(ECO_FLOW)/patch.tcl: $(ECO_NEW_NETLIST) $(FLOW_DIR)/6_final.v flow/eco_cones.py tools/equiv_points.py
	@mkdir -p $(ECO_FLOW)
	$(call equiv_netlists,eco1_query,$(FLOW_DIR)/6_final.v,$(ECO_NEW_NETLIST))
	@test "$$(cat $(EQUIV_NETLISTS_DIR)/eco1_query/status)" = 1 || { echo "eco1: the query did not find a difference"; exit 1; }
	$(EQUIV_POINTS) --report $(EQUIV_NETLISTS_DIR)/eco1_query/report.json --points $(ECO_FLOW)/points.txt \
	  --witnesses $(ECO_FLOW)/witnesses.json
	@for round in $$(seq 1 $(ECO_ROUNDS)); do \
	  $(PYTHON) flow/eco_cones.py --frozen $(FLOW_DIR)/6_final.v --new $(ECO_NEW_NETLIST) --changed $(ECO_FLOW)/points.txt \
	    --witnesses $(ECO_FLOW)/witnesses.json --liberty $(ECO_LIBERTY) --json $(ECO_FLOW)/patch.json \
	    --tcl $(ECO_FLOW)/patch.tcl.new --netlist $(ECO_FLOW)/patched.v > $(ECO_FLOW)/patch_$$round.log 2>&1 \
	    || { tail -5 $(ECO_FLOW)/patch_$$round.log; exit 1; }; \
	  grep -E "^(plan|eco_cones)" $(ECO_FLOW)/patch_$$round.log; \
	  $(MAKE) --no-print-directory eco1-proof; \
	  status=$$(cat $(EQUIV_NETLISTS_DIR)/eco1_proof/status); \
	  if [ "$$status" = 0 ]; then mv $(ECO_FLOW)/patch.tcl.new $@; exit 0; fi; \
	  if [ "$$status" != 1 ]; then echo "eco1: the proof gave no answer"; exit 1; fi; \
	  $(EQUIV_POINTS) --report $(EQUIV_NETLISTS_DIR)/eco1_proof/report.json --points $(ECO_FLOW)/points_more.txt \
	    --witnesses $(ECO_FLOW)/witnesses_more.json || exit 1; \
	  cat $(ECO_FLOW)/points_more.txt >> $(ECO_FLOW)/points.txt; \
	  $(PYTHON) -c "import json,sys; a=json.load(open(sys.argv[1])); a+=json.load(open(sys.argv[2])); json.dump(a,open(sys.argv[1],'w'))" \
	    $(ECO_FLOW)/witnesses.json $(ECO_FLOW)/witnesses_more.json; \
	done; echo "eco1: the patch is not proved after $(ECO_ROUNDS) rounds"; exit 1

eco1-proof:
	$(call equiv_netlists,eco1_proof,$(ECO_FLOW)/patched.v,$(ECO_NEW_NETLIST))

# the ECO stages on the 1.0 database, with their own results folder
define eco_stage
	@mkdir -p $(ECO_FLOW)/logs $(ECO_FLOW)/reports
	RESULTS_DIR=$(ECO_FLOW) ECO_START=$(FLOW_DIR)/6_final.odb ECO_PATCH=$(ECO_FLOW)/patch.tcl \
	  $(PNR_RUN) flow/$(1).tcl > $(ECO_FLOW)/logs/$(2).log 2>&1 || (tail -30 $(ECO_FLOW)/logs/$(2).log; exit 1)
	@head -8 $(ECO_FLOW)/reports/$(2).summary.rpt 2>/dev/null || true
endef

$(eval $(call key_rule,eco1_patch,$(COMMON_INPUTS) flow/eco1_patch.tcl flow/eco_place.tcl $(ECO_FLOW)/patch.tcl $(KEYS)/final))
$(eval $(call key_rule,eco1_final,$(COMMON_INPUTS) flow/eco1_final.tcl flow/eco_place.tcl $(KEYS)/eco1_patch))
$(eval $(call key_rule,eco1_gds,flow/merge_gds.py $(KEYS)/eco1_final))

$(ECO_FLOW)/7_2_route.odb: $(KEYS)/eco1_patch | $(FLOW_DIR)/6_final.odb
	$(call eco_stage,eco1_patch,7_2_route)

$(ECO_FLOW)/7_eco.odb $(ECO_FLOW)/7_eco.def $(ECO_FLOW)/7_eco.v &: $(KEYS)/eco1_final | $(ECO_FLOW)/7_2_route.odb
	$(call eco_stage,eco1_final,7_eco)

$(ECO_FLOW)/7_eco.gds: $(KEYS)/eco1_gds | $(ECO_FLOW)/7_eco.odb
	$(call merge_gds,$(ECO_FLOW)/7_eco.def,$@,$(ECO_FLOW)/logs/7_eco_gds.log)

eco1-patch: $(ECO_FLOW)/patch.tcl
eco1: $(ECO_FLOW)/7_eco.gds

.PHONY: eco1-patch eco1-proof eco1

# the ECO's own checks: the targets on its layout, with the chains of 1.0;
# the scan shift through its netlist; its netlist proved equal to the patched
# RTL; the patched copy's four-state and start-state runs; its views
ECO_TARGETS = TARGETS_ROUTED_DEF=$(ECO_FLOW)/7_eco.def TARGETS_GDS=$(ECO_FLOW)/7_eco.gds \
  TARGETS_SPEF=$(ECO_DIR)/handoff/vsf.spef TARGETS_DIR=$(ECO_DIR)/targets TARGETS_RTL="$(sort $(wildcard $(ECO_SRC)/rtl/*.sv))"
ECO_VIEWS = VIEW_RESULTS=$(ECO_FLOW) VIEW_STAGE=7_eco VIEWS_DIR=$(ECO_DIR)/handoff VIEW_LOGS=$(ECO_FLOW)/logs \
  HANDOFF_CHECK_DIR=$(ECO_DIR)/handoff_check FINAL_NETLIST=$(ECO_FLOW)/7_eco.v

eco1-check: $(ECO_FLOW)/7_eco.def
	$(call def_check,$(ECO_FLOW)/7_eco.def,$(ECO1_DEF_SHA256),1.1)

eco1-targets: $(ECO_FLOW)/7_eco.gds
	$(MAKE) --no-print-directory targets $(ECO_TARGETS)

eco1-scan-shift: $(ECO_FLOW)/7_eco.v
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(ECO_FLOW)/7_eco.v SCAN_DIR=$(ECO_DIR)/scan_shift

eco1-equiv: $(ECO_FLOW)/7_eco.v $(ECO_NEW_NETLIST)
	$(ECO_MAKE) equiv-final FINAL_NETLIST=$(abspath $(ECO_FLOW)/7_eco.v)

eco1-sim-x eco1-sim-starts eco1-sim eco1-model: eco1-%: $(ECO_SRC)/.done
	$(ECO_MAKE) $*

eco1-handoff: $(ECO_FLOW)/7_eco.gds
	$(MAKE) --no-print-directory handoff $(ECO_VIEWS)

eco1-handoff-check: eco1-handoff
	$(MAKE) --no-print-directory handoff-check $(ECO_VIEWS)

.PHONY: $(ECO_OWN_CHECKS) eco1-sim eco1-model eco1-handoff

# Speed grade 1150: the function of release 1.1 built anew at 0.868 ns. The
# sources and the flow are copied to G_SRC with eco/*.patch and then
# grade1150/*.patch applied, and the copy builds into G_DIR through its own
# build link, so that no file of releases 1.0 and 1.1 changes.
G_DIR = $(BUILD)/g1150
G_SRC = $(G_DIR)/src
G_FLOW = $(G_DIR)/flow
G_PATCHES = $(ECO_PATCHES) $(sort $(wildcard grade1150/*.patch))
G_SOURCES = $(ECO_SOURCES) $(sort $(wildcard flow/*))
G_PERIOD_NS = 0.868
G_MAKE = PIN_DEF=$(abspath $(FLOW_DIR)/6_final.def) $(MAKE) --no-print-directory -C $(G_SRC) SIM_PERIOD_NS=$(G_PERIOD_NS) $(G_SYNTH_FLAGS)

$(eval $(call key_rule,g1150_src,$(G_SOURCES) $(G_PATCHES)))

$(G_SRC)/.done: $(KEYS)/g1150_src
	rm -rf $(G_SRC)
	mkdir -p $(G_SRC)
	cp --parents $(G_SOURCES) $(G_SRC)
	ln -s .. $(G_SRC)/build
	for patch in $(G_PATCHES); do patch -p1 -s -d $(G_SRC) < $$patch || exit 1; done
	touch $@

g1150-src: $(G_SRC)/.done

# stages in the copy, each redone when its inputs' content changes
G_STAGES = synth floorplan pdn place cts groute droute final gds pictures

$(addprefix g1150-,$(G_STAGES)): g1150-%: $(G_SRC)/.done
	$(G_MAKE) $*

g1150: g1150-gds g1150-pictures

# the grade's own checks, run in the copy on the grade's database: the layout
# targets, the scan shift, the final netlist proved equal to the grade's RTL,
# the four-state and start-state runs at the grade's period, and its views
G_OWN_CHECKS = g1150-check g1150-targets g1150-scan-shift g1150-equiv-final g1150-sim-x g1150-sim-starts g1150-handoff-check
G_CHECKS = targets scan-shift equiv-final sim sim-x sim-starts handoff handoff-check port-paths ir-estimate

# the grade's final DEF is byte for byte that of release 1.2
g1150-check: g1150-gds
	$(call def_check,$(G_FLOW)/6_final.def,$(G1150_DEF_SHA256),1.2)

$(addprefix g1150-,$(filter-out $(G_STAGES),$(G_CHECKS))): g1150-%: g1150-gds
	$(G_MAKE) $*

.PHONY: g1150-src g1150 $(addprefix g1150-,$(G_STAGES) $(G_CHECKS))

# Release 1.3: the grade's layout placed anew with spare clusters, the base of
# later metal-only changes. The grade's sources are copied to S_SRC with
# eco/*.patch, grade1150/*.patch and spares/*.patch applied and the spare
# scripts added to its flow, and the copy builds into S_DIR through its own
# build link, so that no file of releases 1.0 to 1.2 changes.
S_DIR = $(BUILD)/spares
S_SRC = $(S_DIR)/src
S_FLOW = $(S_DIR)/flow
S_PATCHES = $(G_PATCHES) $(sort $(wildcard spares/*.patch))
S_SCRIPTS = spares/ready_split.tcl spares/spares.tcl spares/spare_list.py
S_MAKE = PIN_DEF=$(abspath $(FLOW_DIR)/6_final.def) $(MAKE) --no-print-directory -C $(S_SRC) SIM_PERIOD_NS=$(G_PERIOD_NS)

$(eval $(call key_rule,spares_src,$(G_SOURCES) $(S_PATCHES) $(S_SCRIPTS)))

$(S_SRC)/.done: $(KEYS)/spares_src
	rm -rf $(S_SRC)
	mkdir -p $(S_SRC)
	cp --parents $(G_SOURCES) $(S_SRC)
	ln -s .. $(S_SRC)/build
	for patch in $(S_PATCHES); do patch -p1 -s -d $(S_SRC) < $$patch || exit 1; done
	cp $(S_SCRIPTS) $(S_SRC)/flow/
	touch $@

spares-src: $(S_SRC)/.done

# the base takes its pins from release 1.0's DEF, which make final builds
$(addprefix spares-,$(G_STAGES)): spares-%: $(S_SRC)/.done
	@test -f $(FLOW_DIR)/6_final.def || { echo "spares-$*: the pins come from $(FLOW_DIR)/6_final.def; run make final first"; exit 1; }
	$(S_MAKE) $*

spares: spares-gds spares-pictures

.PHONY: spares-src spares $(addprefix spares-,$(G_STAGES))

# the base's own checks, run in the copy on the base's database: the layout
# targets with the spare check, the scan shift, the final netlist proved
# equal to the RTL, the four-state and start-state runs at the grade's
# period, and its views with the list of spares
S_OWN_CHECKS = spares-check spares-targets spares-scan-shift spares-equiv-final spares-sim-x spares-sim-starts spares-handoff-check

# the base's final DEF is byte for byte that of release 1.3
spares-check: spares-gds
	$(call def_check,$(S_FLOW)/6_final.def,$(SPARES_DEF_SHA256),1.3)

$(addprefix spares-,$(filter-out $(G_STAGES),$(G_CHECKS))): spares-%: spares-gds
	$(S_MAKE) $*

.PHONY: $(addprefix spares-,$(G_CHECKS))

# Release 1.4 (ECO 2): a functional change in metal alone on the routed
# database of release 1.3. The base's sources are copied to E2_SRC with
# eco/eco2/*.patch applied after the base's patches, and the copy gives the
# patched RTL, model and bench and the resynthesized netlist. The metal stage
# then rewires spares on 1.3's final database. eco/*.patch does not match the
# folder eco/eco2, so releases 1.1 to 1.3 take none of these patches.
E2_DIR = $(BUILD)/eco2
E2_SRC = $(E2_DIR)/src
E2_FLOW = $(E2_DIR)/flow
E2_PATCHES = $(S_PATCHES) $(sort $(wildcard eco/eco2/*.patch))
E2_MAKE = PIN_DEF=$(abspath $(FLOW_DIR)/6_final.def) $(MAKE) --no-print-directory -C $(E2_SRC) SIM_PERIOD_NS=$(G_PERIOD_NS)

$(eval $(call key_rule,eco2_src,$(G_SOURCES) $(E2_PATCHES) $(S_SCRIPTS)))

$(E2_SRC)/.done: $(KEYS)/eco2_src
	rm -rf $(E2_SRC)
	mkdir -p $(E2_SRC)
	cp --parents $(G_SOURCES) $(E2_SRC)
	ln -s .. $(E2_SRC)/build
	for patch in $(E2_PATCHES); do patch -p1 -s -d $(E2_SRC) < $$patch || exit 1; done
	cp $(S_SCRIPTS) $(E2_SRC)/flow/
	touch $@

eco2-src: $(E2_SRC)/.done

# the patched copy synthesized with the base's settings; the netlist is
# sign-off's files.synth and the reference of the patch proof
$(E2_DIR)/synth/$(TOP).v: $(E2_SRC)/.done
	@inputs=$$(cd $(E2_SRC) && sha256sum $(ECO_SYNTH_INPUTS) | sha256sum); \
	if [ -f $@ ] && [ "$$inputs" = "$$(cat $(E2_DIR)/synth/inputs.sha256 2>/dev/null)" ]; then \
	  echo "eco2: the synthesis inputs of the patched copy are unchanged"; \
	else \
	  $(E2_MAKE) -B synth && echo "$$inputs" > $(E2_DIR)/synth/inputs.sha256; \
	fi

eco2-synth: $(E2_DIR)/synth/$(TOP).v

# the patched copy's RTL and model runs, which need no layout
eco2-sim eco2-sim-x eco2-sim-starts eco2-model: eco2-%: $(E2_SRC)/.done
	$(E2_MAKE) $*

.PHONY: eco2-src eco2-synth eco2-sim eco2-sim-x eco2-sim-starts eco2-model

# the metal stage on 1.3's final database, in its own results folder: the
# gates of eco/eco2/patch.txt mapped onto free spares, the new connections
# routed in a scratch session with every other wire held and spliced into
# the patched DEF, and the final database with its marks, reports and GDS
E2_STAGE_ENV = FLOW_SETTINGS=$(S_SRC)/flow/settings.tcl PLATFORM_DIR=$(S_DIR)/platform RESULTS_DIR=$(E2_FLOW) \
  SDC=$(S_SRC)/constraints/vsf_func.sdc ECO_START=$(S_FLOW)/6_final.odb ECO_OUT=$(E2_FLOW)

define eco2_stage
	@mkdir -p $(E2_FLOW)/logs $(E2_FLOW)/reports
	$(E2_STAGE_ENV) $(3) $(PNR_RUN) eco/eco2/$(1).tcl > $(E2_FLOW)/logs/$(2).log 2>&1 || (tail -30 $(E2_FLOW)/logs/$(2).log; exit 1)
endef

$(eval $(call key_rule,eco2_patch,$(S_FLOW)/6_final.def eco/eco2/patch.tcl eco/eco2/patch.txt))

$(E2_FLOW)/7_1_patch.odb $(E2_FLOW)/7_1_patch.def $(E2_FLOW)/7_1_patch.v $(E2_FLOW)/change_list.txt &: $(KEYS)/eco2_patch
	$(call eco2_stage,patch,7_1_patch,ECO_PATCH_LIST=eco/eco2/patch.txt)
	@grep "^eco2:" $(E2_FLOW)/logs/7_1_patch.log

eco2-patch: $(E2_FLOW)/7_1_patch.v

E2_LEFS = $(addprefix --lef $(S_DIR)/platform/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_128x64.lef)
E2_ROUTE_INPUTS = eco/eco2/layout_def.py eco/eco2/route_prep.py eco/eco2/route.tcl eco/eco2/splice.py

$(eval $(call key_rule,eco2_route,$(E2_ROUTE_INPUTS) $(KEYS)/eco2_patch))
$(eval $(call key_rule,eco2_final,eco/eco2/final.tcl $(COMMON_INPUTS) $(KEYS)/eco2_route))
$(eval $(call key_rule,eco2_gds,flow/merge_gds.py $(KEYS)/eco2_final))

# the scratch layout, its route and the splice into the patched DEF
$(E2_FLOW)/7_2_route.def: $(KEYS)/eco2_route | $(E2_FLOW)/7_1_patch.def
	@mkdir -p $(E2_FLOW)/route $(E2_FLOW)/reports $(E2_FLOW)/logs
	$(PYTHON) eco/eco2/route_prep.py --def $(E2_FLOW)/7_1_patch.def --changes $(E2_FLOW)/change_list.txt $(E2_LEFS) \
	  --scratch $(E2_FLOW)/route/scratch.def --plan $(E2_FLOW)/route/plan.json > $(E2_FLOW)/logs/7_2_prep.log 2>&1 \
	  || (tail -20 $(E2_FLOW)/logs/7_2_prep.log; exit 1)
	$(call eco2_stage,route,7_2_scratch)
	$(PYTHON) eco/eco2/splice.py --def $(E2_FLOW)/7_1_patch.def --routed $(E2_FLOW)/route/scratch_routed.def \
	  --plan $(E2_FLOW)/route/plan.json $(E2_LEFS) --out $@ --report $(E2_FLOW)/reports/7_2_splice.rpt \
	  > $(E2_FLOW)/logs/7_2_splice.log 2>&1 || (tail -20 $(E2_FLOW)/logs/7_2_splice.log; rm -f $@; exit 1)
	@tail -2 $(E2_FLOW)/reports/7_2_splice.rpt

# the final database, read back from the spliced DEF with the spares' marks
$(E2_FLOW)/7_eco.odb $(E2_FLOW)/7_eco.def $(E2_FLOW)/7_eco.v &: $(KEYS)/eco2_final | $(E2_FLOW)/7_2_route.def
	$(call eco2_stage,final,7_eco)
	@head -8 $(E2_FLOW)/reports/7_eco.summary.rpt
	@grep -h "DRT-9903" $(E2_FLOW)/logs/7_eco.log

# merged with the base's own copy of the derived technology
$(E2_FLOW)/7_eco.gds: PLATFORM_DIR = $(S_DIR)/platform
$(E2_FLOW)/7_eco.gds: $(KEYS)/eco2_gds | $(E2_FLOW)/7_eco.odb
	$(call merge_gds,$(E2_FLOW)/7_eco.def,$@,$(E2_FLOW)/logs/7_eco_gds.log)

eco2: $(E2_FLOW)/7_eco.gds

# the changed nets on the whole die, and the used spares with them over the
# lanes, for the run records
E2_PICTURE = PLATFORM_DIR=$(S_DIR)/platform QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(E2_FLOW)/7_eco.def \
  PICTURE_INSTS="$$(grep -v '^\#' $(E2_FLOW)/used_spares.txt | cut -d' ' -f1 | tr '\n' ' ')" \
  PICTURE_NETS="$$(grep '^net ' $(E2_FLOW)/change_list.txt | cut -d' ' -f2 | grep -v '_tie$$' | tr '\n' ' ')"

eco2-pictures: $(E2_FLOW)/7_eco.def
	$(E2_PICTURE) PICTURE_PNG=$(E2_FLOW)/reports/7_eco_changes.png PICTURE_WIDTH=1000 \
	  $(OPENROAD) -no_splash -gui eco/eco2/picture.tcl > $(E2_FLOW)/logs/7_eco_picture.log 2>&1
	$(E2_PICTURE) PICTURE_PNG=$(E2_FLOW)/reports/7_eco_lanes.png PICTURE_WIDTH=800 PICTURE_AREA="5 60 40 135" \
	  $(OPENROAD) -no_splash -gui eco/eco2/picture.tcl >> $(E2_FLOW)/logs/7_eco_picture.log 2>&1
	test -s $(E2_FLOW)/reports/7_eco_changes.png && test -s $(E2_FLOW)/reports/7_eco_lanes.png

# the slack of the patch's endpoints and taps, before on 1.3 and after on 1.4
E2_TAPS = g_lane\[0\].u_lane._3366_/Y,g_lane\[1\].u_lane._3218_/Y,g_lane\[2\].u_lane._3358_/Y,g_lane\[3\].u_lane._3385_/Y,$\
  g_lane\[0\].u_lane._3362_/Y,g_lane\[0\].u_lane._3363_/Y,g_lane\[1\].u_lane._3212_/Y,g_lane\[1\].u_lane._3213_/Y,$\
  g_lane\[2\].u_lane._3354_/Y,g_lane\[2\].u_lane._3355_/Y,g_lane\[3\].u_lane._3380_/Y,g_lane\[3\].u_lane._3381_/Y,$\
  u_apb_regs._1893_/Y,rebuffer8363/Y,u_apb_regs._2271_/Y,u_apb_regs._2696_/Y

define eco2_paths
	$(E2_STAGE_ENV) PATHS_ODB=$(1) PATHS_SPEF=$(2) PATHS_REPORT=$(3) PATHS_THROUGH='$(E2_TAPS)' \
	  $(PNR_RUN) eco/eco2/patch_paths.tcl > $(3:.rpt=.log) 2>&1 || (tail -20 $(3:.rpt=.log); exit 1)
endef

eco2-paths: $(E2_FLOW)/7_eco.odb
	@mkdir -p $(E2_FLOW)/reports
	$(call eco2_paths,$(S_FLOW)/6_final.odb,$(S_FLOW)/6_final.spef,$(E2_FLOW)/reports/base.patch_paths.rpt)
	$(call eco2_paths,$(E2_FLOW)/7_eco.odb,$(E2_FLOW)/7_eco.spef,$(E2_FLOW)/reports/7_eco.patch_paths.rpt)
	paste $(E2_FLOW)/reports/base.patch_paths.rpt $(E2_FLOW)/reports/7_eco.patch_paths.rpt | \
	  awk '{printf "%-46s %-4s %-3s %8s -> %8s ps\n", $$1 ($$1 == "through" ? " " $$2 : ""), $$(NF/2-3), $$(NF/2-2), $$(NF/2), $$NF}'

# the patched netlist against the patched RTL, through the reference that
# synthesis makes of it, as for the final netlists of the other releases
eco2-proof: $(E2_FLOW)/7_1_patch.v $(E2_DIR)/synth/$(TOP).v
	$(E2_MAKE) equiv-final FINAL_NETLIST=$(abspath $(E2_FLOW)/7_1_patch.v)

.PHONY: eco2 eco2-patch eco2-proof eco2-paths eco2-pictures

# ECO 2's own checks on 1.4's layout, run in the patched copy with the base's
# floorplan, placement, chains and reports: the layout targets with the spare
# check told the used spares and the marks, the masks against 1.3's GDS, the
# scan shift through the ECO netlist on 1.3's chains, that netlist proved
# equal to the patched RTL, the patched copy's four-state and start-state
# runs, and the 1.4 views with the list of spares, the change list and the
# list of changed masks
E2_OWN_CHECKS = eco2-check eco2-targets eco2-masks eco2-scan-shift eco2-gates-x eco2-equiv eco2-sim-x eco2-sim-starts eco2-handoff-check
E2_TARGETS = FLOW_DIR=$(abspath $(S_FLOW)) PLATFORM_DIR=$(abspath $(S_DIR)/platform) \
  TARGETS_ROUTED_DEF=$(abspath $(E2_FLOW)/7_eco.def) TARGETS_GDS=$(abspath $(E2_FLOW)/7_eco.gds) \
  TARGETS_SPEF=$(abspath $(E2_DIR)/handoff/vsf.spef) TARGETS_DIR=$(abspath $(E2_DIR)/targets) \
  TARGETS_SPARE_USED=$(abspath $(E2_FLOW)/used_spares.txt) TARGETS_SPARE_MARKS=$(abspath $(E2_FLOW)/reports/7_eco.marks.rpt)
E2_VIEWS = FLOW_DIR=$(abspath $(S_FLOW)) PLATFORM_DIR=$(abspath $(S_DIR)/platform) VIEW_RESULTS=$(abspath $(E2_FLOW)) \
  VIEW_STAGE=7_eco VIEWS_DIR=$(abspath $(E2_DIR)/handoff) VIEW_LOGS=$(abspath $(E2_FLOW)/logs) \
  HANDOFF_CHECK_DIR=$(abspath $(E2_DIR)/handoff_check) FINAL_NETLIST=$(abspath $(E2_FLOW)/7_eco.v) \
  SPARE_LIST_FLAGS="--used $(abspath $(E2_FLOW)/used_spares.txt)" TARGETS_SPARE_USED=$(abspath $(E2_FLOW)/used_spares.txt) \
  TARGETS_SPARE_MARKS=$(abspath $(E2_FLOW)/reports/7_eco.marks.rpt)

# the ECO's final DEF is byte for byte that of release 1.4
eco2-check: $(E2_FLOW)/7_eco.def
	$(call def_check,$(E2_FLOW)/7_eco.def,$(ECO2_DEF_SHA256),1.4)

eco2-targets: eco2-handoff
	$(E2_MAKE) targets $(E2_TARGETS)

eco2-masks: $(E2_FLOW)/7_eco.gds
	$(MAKE) --no-print-directory targets-masks PLATFORM_DIR=$(S_DIR)/platform TARGETS_DIR=$(E2_DIR)/targets \
	  TARGETS_MASKS_START=$(S_FLOW)/6_final.gds TARGETS_MASKS_NEW=$(E2_FLOW)/7_eco.gds

eco2-scan-shift: $(E2_FLOW)/7_eco.v
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(E2_FLOW)/7_eco.v SCAN_CHAINS=$(S_FLOW)/scan_chains.txt \
	  SCAN_DIR=$(E2_DIR)/scan_shift

eco2-equiv: $(E2_FLOW)/7_eco.v $(E2_DIR)/synth/$(TOP).v $(E2_SRC)/.done
	$(E2_MAKE) equiv-final FINAL_NETLIST=$(abspath $(E2_FLOW)/7_eco.v)

# the four-state reset run of the patched bench on the ECO netlist, with the
# cells and clock gates that the scan shift models
eco2-gates-x: eco2-scan-shift $(E2_SRC)/.done
	$(E2_MAKE) gates-x GATES_X_LOG=$(abspath $(E2_DIR)/gates_x.log) GATES_X_FILES="$(abspath $(E2_DIR)/scan_shift/cells.v) \
	  $(abspath $(E2_DIR)/scan_shift/extra_cells.v) $(abspath $(E2_FLOW)/7_eco.v) sim/fakeregfile_128x64.sv"

eco2-handoff: $(E2_FLOW)/7_eco.gds eco2-masks $(E2_SRC)/.done
	$(E2_MAKE) handoff $(E2_VIEWS)
	cp $(E2_FLOW)/change_list.txt $(E2_DIR)/handoff/vsf_changes.txt
	cp $(E2_DIR)/targets/masks.rpt $(E2_DIR)/handoff/vsf_masks.txt

eco2-handoff-check: eco2-handoff
	$(E2_MAKE) handoff-check $(E2_VIEWS)

signoff-eco2: eco2 eco2-handoff
	$(call signoff_run,vsf_eco2,$(E2_OWN_CHECKS))

.PHONY: $(E2_OWN_CHECKS) eco2-handoff signoff-eco2

# Release 1.5: speed grade 1150 with the function of release 1.4 and less
# power, placed anew with the spare plan of release 1.3. The sources are copied
# to P_SRC with the base's patches, ECO 2's patches and then power/*.patch
# applied and the spare scripts added to its flow, and the copy builds into
# P_DIR through its own build link, so that no file of releases 1.0 to 1.4
# changes.
#
# Each power measure is a patch of its own (power/measureN_*.patch), applied
# in the order of its number after the others. P_STEP=N builds the copy with
# the first N measures alone into a folder of its own, for the power table
# of the Design plan (Power).
P_STEP ?=
P_MEASURES = $(sort $(wildcard power/measure*.patch))
P_DIR = $(BUILD)/power$(if $(P_STEP),_step$(P_STEP))
P_SRC = $(P_DIR)/src
P_FLOW = $(P_DIR)/flow
P_PATCHES = $(E2_PATCHES) $(filter-out $(P_MEASURES),$(sort $(wildcard power/*.patch))) \
  $(if $(P_STEP),$(wordlist 1,$(P_STEP),$(P_MEASURES)),$(P_MEASURES))
P_WAIVER = the outline is release 1.0's, whose core was sized at 58.33% for 1.0's netlist; 1.5's clock gates replace about 3,700 enable cells
P_MAKE = PIN_DEF=$(abspath $(FLOW_DIR)/6_final.def) $(MAKE) --no-print-directory -C $(P_SRC) SIM_PERIOD_NS=$(G_PERIOD_NS) \
  TARGETS_UTILIZATION_WAIVER="$(P_WAIVER)"
POWER_DEF_SHA256 = power/def.sha256

$(eval $(call key_rule,power$(P_STEP)_src,$(G_SOURCES) $(P_PATCHES) $(S_SCRIPTS)))

$(P_SRC)/.done: $(KEYS)/power$(P_STEP)_src
	rm -rf $(P_SRC)
	mkdir -p $(P_SRC)
	cp --parents $(G_SOURCES) $(P_SRC)
	ln -s .. $(P_SRC)/build
	for patch in $(P_PATCHES); do patch -p1 -s -d $(P_SRC) < $$patch || exit 1; done
	cp $(S_SCRIPTS) $(P_SRC)/flow/
	touch $@

power-src: $(P_SRC)/.done

# the layout takes its pins from release 1.0's DEF, which make final builds
$(addprefix power-,$(G_STAGES)): power-%: $(P_SRC)/.done
	@test -f $(FLOW_DIR)/6_final.def || { echo "power-$*: the pins come from $(FLOW_DIR)/6_final.def; run make final first"; exit 1; }
	$(P_MAKE) $*

power: power-gds power-pictures

.PHONY: power-src power $(addprefix power-,$(G_STAGES))

# the own checks of release 1.5, as for the base of 1.3: the layout targets
# with the spare check, the scan shift, the final netlist proved equal to the
# RTL and run in four states, the start-state runs, the views with the list
# of spares, and the spill and bank comparison against release 1.4
P_OWN_CHECKS = power-check power-targets power-scan-shift power-equiv-final power-gates-x power-sim-x power-sim-starts \
  power-handoff-check power-compare

# the final DEF is byte for byte that of release 1.5
power-check: power-gds
	$(call def_check,$(P_FLOW)/6_final.def,$(POWER_DEF_SHA256),1.5)

$(addprefix power-,$(filter-out $(G_STAGES),$(G_CHECKS))): power-%: power-gds
	$(P_MAKE) $*

power-gates-x: power-scan-shift
	$(P_MAKE) gates-x GATES_X_LOG=$(abspath $(P_DIR)/gates_x.log) GATES_X_FILES="$(abspath $(P_DIR)/scan_shift/cells.v) \
	  $(abspath $(P_DIR)/scan_shift/extra_cells.v) $(abspath $(P_FLOW)/6_final.v) sim/fakeregfile_128x64.sv"

# the spill units and banks of 1.4 and 1.5 compared in order from one random
# source, and the side bench of the block on 1.5; then each bad copy, which
# the comparison must reject
power-compare: $(E2_SRC)/.done $(P_SRC)/.done
	$(MAKE) --no-print-directory power-compare-bad COMPARE_OLD=$(E2_SRC)/rtl COMPARE_NEW=$(P_SRC)/rtl \
	  COMPARE_MODELS=$(P_SRC)/sim COMPARE_DIR=$(P_DIR)/compare

signoff-power: power power-handoff
	$(call signoff_run,vsf_1150_power,$(P_OWN_CHECKS))

.PHONY: $(addprefix power-,$(G_CHECKS)) power-check power-gates-x power-compare signoff-power

# the README's picture of release 1.5, committed: its final layout without the
# power grid and M5 to M7, drawn from the DEF that make power builds
doc/layout_1.5.png: $(P_FLOW)/6_final.def flow/picture.tcl
	PLATFORM_DIR=$(abspath $(P_DIR)/platform) QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=640 \
	  PICTURE_HIDE="Nets/Power,Nets/Ground,Layers/M7,Layers/M6,Layers/M5" $(OPENROAD) -no_splash -gui flow/picture.tcl \
	  > $(P_FLOW)/logs/readme_picture.log 2>&1 || (tail -5 $(P_FLOW)/logs/readme_picture.log; exit 1)
	test -s $@
