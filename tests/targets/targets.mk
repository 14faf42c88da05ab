# layout targets that the sign-off command does not measure

FLOW_DIR ?= build/flow
PLATFORM_DIR ?= build/platform
TARGETS_DIR ?= build/targets
TARGETS_THREADS ?= 4
TARGETS_PYTHON ?= $(or $(PYTHON_EXE),python3)
TARGETS_OPENROAD ?= openroad

TARGETS_FLOORPLAN_DEF ?= $(FLOW_DIR)/1_floorplan.def
TARGETS_PLACED_DEF ?= $(FLOW_DIR)/3_place.def
TARGETS_ROUTED_DEF ?= $(FLOW_DIR)/6_final.def
TARGETS_GDS ?= $(FLOW_DIR)/6_final.gds
TARGETS_SPEF ?= build/handoff/vsf.spef
TARGETS_CHAINS ?= $(FLOW_DIR)/scan_chains.txt
TARGETS_SDC ?= constraints/vsf_func.sdc
TARGETS_FLOORPLAN_SCRIPT ?= flow/floorplan.tcl
TARGETS_RTL ?= $(wildcard rtl/*.sv)
TARGETS_LEFS = $(addprefix --lef $(PLATFORM_DIR)/lef/,asap7_tech_1x_201209.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_128x64.lef)

# a layout with spare clusters (release 1.3) has its spare check too
TARGETS_SPARES = $(if $(wildcard flow/spares.tcl),spares)
TARGETS_SPARE_LIST ?=
TARGET_CHECKS = clock slvt straps gds floorplan scan $(TARGETS_SPARES)

# each check keeps its log, and make stops on a FAIL or on an input it can't read
define target_log
	@mkdir -p $(TARGETS_DIR)
	@$(2) > $(TARGETS_DIR)/$(1).log 2>&1; status=$$?; \
	  shown='^[a-zA-Z_0-9]+ .*((PASS|FAIL)$$| WAIVED: )|^note:|cannot read'; \
	  grep -E "$$shown" $(TARGETS_DIR)/$(1).log; \
	  if [ $$status -ne 0 ]; then grep -v -E "$$shown" $(TARGETS_DIR)/$(1).log | tail -3; echo "targets-$(1): exit $$status"; fi; \
	  exit $$status
endef

# insertion and skew at the slow corner, and again at the fast one for the
# chip's tree
targets-clock: $(TARGETS_SPEF)
	$(call target_log,clock,PLATFORM_DIR=$(PLATFORM_DIR) TARGET_DEF=$(TARGETS_ROUTED_DEF) TARGET_SPEF=$(TARGETS_SPEF) TARGET_SDC=$(TARGETS_SDC) \
	  TARGET_REPORT=$(TARGETS_DIR)/clock_latency.rpt TARGET_THREADS=$(TARGETS_THREADS) \
	  $(TARGETS_OPENROAD) -no_splash -exit tests/targets/clock_tree.tcl)
	$(call target_log,clock_ff,PLATFORM_DIR=$(PLATFORM_DIR) TARGET_DEF=$(TARGETS_ROUTED_DEF) TARGET_SPEF=$(TARGETS_SPEF) TARGET_SDC=$(TARGETS_SDC) \
	  TARGET_REPORT=$(TARGETS_DIR)/clock_latency_ff.rpt TARGET_THREADS=$(TARGETS_THREADS) TARGET_CORNER=FF \
	  $(TARGETS_OPENROAD) -no_splash -exit tests/targets/clock_tree.tcl)

targets-slvt:
	$(call target_log,slvt,$(TARGETS_PYTHON) tests/targets/slvt_share.py --def $(TARGETS_ROUTED_DEF) $(TARGETS_LEFS))

targets-straps:
	$(call target_log,straps,$(TARGETS_PYTHON) tests/targets/strap_tracks.py --def $(TARGETS_ROUTED_DEF) $(TARGETS_LEFS))

targets-gds:
	$(call target_log,gds,$(TARGETS_PYTHON) tests/targets/gds_layers.py --gds $(TARGETS_GDS) \
	  --layer-map $(PLATFORM_DIR)/KLayout/asap7.lyt)

targets-floorplan:
	$(call target_log,floorplan,$(TARGETS_PYTHON) tests/targets/floorplan.py \
	  --flow-script $(TARGETS_FLOORPLAN_SCRIPT) --floorplan-def $(TARGETS_FLOORPLAN_DEF) \
	  --placed-def $(TARGETS_PLACED_DEF) --routed-def $(TARGETS_ROUTED_DEF) $(TARGETS_LEFS) \
	  $(if $(TARGETS_UTILIZATION_WAIVER),--utilization-waiver "$(TARGETS_UTILIZATION_WAIVER)"))

# chains are traced on the placed design, where they are stitched, and again
# on the routed one, after repair has buffered them
targets-scan:
	$(call target_log,scan_placed,$(TARGETS_PYTHON) tests/targets/scan_chains.py --def $(TARGETS_PLACED_DEF) \
	  --chains $(TARGETS_CHAINS) --rtl $(TARGETS_RTL) $(TARGETS_LEFS))
	$(call target_log,scan_routed,$(TARGETS_PYTHON) tests/targets/scan_chains.py --def $(TARGETS_ROUTED_DEF) \
	  --chains $(TARGETS_CHAINS) --rtl $(TARGETS_RTL) $(TARGETS_LEFS))

# spares by kind, tied and open, chained, within reach of every function
# cell, and the spares' area beside the starting utilization; with a
# hand-off list, the list against the layout
TARGETS_SPARE_USED ?=
# a release on a frozen outline that another netlist sized may waive the
# starting utilization, with the reason, which the verdict line prints
TARGETS_UTILIZATION_WAIVER ?=
TARGETS_SPARE_MARKS ?=

targets-spares:
	$(call target_log,spares,$(TARGETS_PYTHON) tests/targets/spare_cells.py --def $(TARGETS_ROUTED_DEF) \
	  --spares-report $(FLOW_DIR)/reports/spares.rpt --floorplan-report $(FLOW_DIR)/reports/floorplan.rpt \
	  $(if $(TARGETS_SPARE_LIST),--list $(TARGETS_SPARE_LIST)) $(if $(TARGETS_SPARE_USED),--used $(TARGETS_SPARE_USED)) \
	  $(if $(TARGETS_SPARE_MARKS),--marks $(TARGETS_SPARE_MARKS)) $(TARGETS_LEFS) \
	  $(if $(TARGETS_UTILIZATION_WAIVER),--utilization-waiver "$(TARGETS_UTILIZATION_WAIVER)"))

# the spare check fails on one bad input of each kind: make targets-spares-bad
# TARGETS_SPARE_LIST=LIST, with the hand-off list of the good layout
targets-spares-bad:
	$(call target_log,spares_bad,$(TARGETS_PYTHON) tests/targets/spare_cells_bad.py --def $(TARGETS_ROUTED_DEF) \
	  --spares-report $(FLOW_DIR)/reports/spares.rpt --floorplan-report $(FLOW_DIR)/reports/floorplan.rpt \
	  --list $(TARGETS_SPARE_LIST) --work $(TARGETS_DIR)/spares_bad $(TARGETS_LEFS))

# every check runs, and the first failure is reported at the end
targets:
	@failed=""; \
	for check in $(TARGET_CHECKS); do \
	  echo "targets-$$check"; \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) targets-$$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "targets failed:$$failed"; exit 1; fi; \
	echo "targets: every check passed"

# floorplan and scan targets up to detailed routing, without the final views
targets-ci:
	@failed=""; \
	for check in floorplan scan $(TARGETS_SPARES); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) targets-$$check TARGETS_ROUTED_DEF=$(FLOW_DIR)/5_2_droute.def || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "targets failed:$$failed"; exit 1; fi

# the masks that a metal-only release changes, against the GDS of its start:
# make targets-masks TARGETS_MASKS_START=GDS TARGETS_MASKS_NEW=GDS
TARGETS_MASKS_START ?=
TARGETS_MASKS_NEW ?=
targets-masks:
	$(call target_log,masks,$(TARGETS_PYTHON) tests/targets/gds_masks.py --start $(TARGETS_MASKS_START) \
	  --new $(TARGETS_MASKS_NEW) --layer-map $(PLATFORM_DIR)/KLayout/asap7.lyt --threads $(TARGETS_THREADS) \
	  --out $(TARGETS_DIR)/masks.rpt)

# the mask comparison fails on one bad copy of the start's GDS of each kind
targets-masks-bad:
	$(call target_log,masks_bad,$(TARGETS_PYTHON) tests/targets/gds_masks_bad.py --gds $(TARGETS_MASKS_START) \
	  --layer-map $(PLATFORM_DIR)/KLayout/asap7.lyt --threads $(TARGETS_THREADS) --work $(TARGETS_DIR)/masks_bad)

.PHONY: targets targets-ci targets-spares targets-spares-bad targets-masks targets-masks-bad $(addprefix targets-,$(TARGET_CHECKS))
