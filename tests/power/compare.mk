# comparison of the spill unit and the bank of release 1.5 against 1.4, and
# the side bench of the whole block, all in Verilator

COMPARE_OLD ?= build/eco2/src/rtl
COMPARE_NEW ?= build/power/src/rtl
COMPARE_MODELS ?= build/power/src/sim
COMPARE_DIR ?= build/power_compare
COMPARE_SEEDS ?= 1 2 3 4 5
COMPARE_ARGS = --old $(COMPARE_OLD) --new $(COMPARE_NEW) --models $(COMPARE_MODELS) \
  --work $(COMPARE_DIR) --seeds "$(COMPARE_SEEDS)"

.PHONY: power-compare-run power-compare-bad

# 1.4 against itself and against 1.5, then the side bench on 1.5
power-compare-run:
	$(PIN) python3 tests/power/run_power.py run $(COMPARE_ARGS)

# as above, and every bad copy must then be rejected
power-compare-bad:
	$(PIN) python3 tests/power/run_power.py bad $(COMPARE_ARGS)
