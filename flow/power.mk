# ----------------------------------------------------------------------
# power.mk : power by cell group and scan shift power
# ----------------------------------------------------------------------

POWER_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
include $(POWER_ROOT)/tools/power.mk

POWER_PYTHON   = $(or $(PYTHON),python3)
POWER_DIR     := build/power
POWER_THREADS ?= 4

# Sign-off's table of its last whole run, and the layout that it judged
POWER_TABLE   ?= build/signoff/txg/power/instances.tsv
POWER_NETLIST ?= $(ECO_RESULTS)/6_final.v
POWER_LIMITS  := signoff/txg.limits.toml

.PHONY: power-groups power-groups-selftest shift-power shift-power-selftest

# ----------------------------------------------------------------------
# Power by cell group
# ----------------------------------------------------------------------

# Sign-off's table of the workload, and beside it the shift estimate of
# the same layout where shift-power has made one.
power-groups:
	mkdir -p $(POWER_DIR)
	$(POWER_PYTHON) scripts/power_groups.py $(POWER_TABLE) --netlist $(POWER_NETLIST) \
	  --limits $(POWER_LIMITS) --report $(POWER_DIR)/groups.txt
	@if [ -s $(SHIFT_TABLE) ]; then \
	  $(POWER_PYTHON) scripts/power_groups.py --before $(POWER_TABLE) --before-netlist $(POWER_NETLIST) \
	    --before-label function --after $(SHIFT_TABLE) --after-netlist $(SCAN_NETLIST) --after-label shift \
	    --report $(POWER_DIR)/against_shift.txt; \
	else \
	  echo "power-groups: no shift table $(SHIFT_TABLE), so no comparison with shift"; \
	fi

# Each bad row of the first table must be named, and the second table
# must fail on its header alone.
power-groups-selftest:
	mkdir -p $(POWER_DIR)
	$(POWER_PYTHON) scripts/power_groups.py tests/cases/bad_power_rows.tsv > $(POWER_DIR)/selftest_rows.txt; \
	status=$$?; cat $(POWER_DIR)/selftest_rows.txt; \
	test $$status -eq 1 \
	  && grep -q 'line 4: cannot read the power of _000102_' $(POWER_DIR)/selftest_rows.txt \
	  && grep -q 'line 5: total of hold7 is not the sum of its parts' $(POWER_DIR)/selftest_rows.txt \
	  && grep -q 'line 8: _000101_ listed twice' $(POWER_DIR)/selftest_rows.txt \
	  && grep -q 'line 9: 4 fields, expected 6' $(POWER_DIR)/selftest_rows.txt \
	  && grep -q 'instance spare_buffer (BUFx2_ASAP7_75t_R) is in no group' $(POWER_DIR)/selftest_rows.txt \
	  && grep -q 'physical cells draw 4e-11 W' $(POWER_DIR)/selftest_rows.txt \
	  && ! grep -q '^other logic' $(POWER_DIR)/selftest_rows.txt
	$(POWER_PYTHON) scripts/power_groups.py tests/cases/bad_power_header.tsv > $(POWER_DIR)/selftest_header.txt; \
	status=$$?; cat $(POWER_DIR)/selftest_header.txt; \
	test $$status -eq 1 && grep -q 'header is' $(POWER_DIR)/selftest_header.txt
	@echo "power-groups-selftest: failed as expected"

# ----------------------------------------------------------------------
# Scan shift power
# ----------------------------------------------------------------------

SHIFT_DIR       := $(POWER_DIR)/shift
SHIFT_SAIF      := $(SHIFT_DIR)/activity.saif
SHIFT_TABLE     := $(SHIFT_DIR)/instances.tsv
SHIFT_SPEF      ?= $(ECO_RESULTS)/6_final.spef
SHIFT_SCOPE     := scan_shift_tb/dut
SHIFT_LIBS       = $(wildcard $(LIB_DIR)/*_SS_nldm_*.lib) \
                   $(foreach macro,fakeram_256x128 fakeregfile_32x46,$(FLOW_PLATFORM)/lib/NLDM/$(macro).lib)

# The bench shifts on every rising edge of a 5 ns clock that starts at 0.
# The flops power up unknown, so the window opens after CHAIN_LONGEST + 1
# shifts, when every chain holds pattern bits, and closes at the bench's
# last shift, where it ends the run.
SHIFT_PERIOD_PS := 5000
SHIFT_LONGEST    = $$(sed -n 's/^localparam int CHAIN_LONGEST = \([0-9]*\);$$/\1/p' $(SCAN_DIR)/scan_chains.svh)

SHIFT_POWER_RUN  = POWER_LEFS="$(FLOW_LEFS)" POWER_LIBS="$(SHIFT_LIBS)" POWER_NETLIST=$(SCAN_NETLIST) \
                   POWER_TOP=$(TOP) POWER_SDC=constraints/txg_shift.sdc POWER_SPEF=$(SHIFT_SPEF) \
                   POWER_SCOPE=$(SHIFT_SCOPE) POWER_SAIF=$(1) POWER_TABLE=$(2) \
                   openroad -no_init -no_splash -exit -threads $(POWER_THREADS) scripts/shift_power.tcl

shift-power: $(LIB_STAMP) scan-trace
	@test -s "$(SHIFT_SPEF)" || { echo "shift-power: no parasitics $(SHIFT_SPEF)"; exit 1; }
	mkdir -p $(SHIFT_DIR)
	rm -f $(SHIFT_SAIF) $(SHIFT_TABLE)
	longest=$(SHIFT_LONGEST); test -n "$$longest" || { echo "shift-power: no CHAIN_LONGEST"; exit 1; }; \
	start=$$(( (longest + 1) * $(SHIFT_PERIOD_PS) )); \
	echo "shift-power: activity from $$start ps, after $$((longest + 1)) shifts"; \
	$(call SCAN_RUN,$(SCAN_NETLIST)) $(call SIM_ACTIVITY_ARGS,$(SHIFT_SAIF),$(SHIFT_SCOPE),$$start) \
	  > $(SHIFT_DIR)/shift.log 2>&1; status=$$?; \
	grep '^SCAN SHIFT' $(SHIFT_DIR)/shift.log; \
	test $$status -eq 0 && grep -q '^SCAN SHIFT PASS' $(SHIFT_DIR)/shift.log
	$(call SHIFT_POWER_RUN,$(SHIFT_SAIF),$(SHIFT_TABLE)) > $(SHIFT_DIR)/power.log 2>&1; status=$$?; \
	grep -E '^(window|clock|activity|table|Group|Sequential|Combinational|Clock|Macro|Total|not included|  |shift_power)' \
	  $(SHIFT_DIR)/power.log; \
	test $$status -eq 0 && grep -qx 'shift_power: done' $(SHIFT_DIR)/power.log
	$(POWER_PYTHON) scripts/power_groups.py $(SHIFT_TABLE) --netlist $(SCAN_NETLIST) --report $(SHIFT_DIR)/groups.txt

# A window that opens at the start of the run holds the unknown power-up
# state, which the power step must refuse.
shift-power-selftest: $(LIB_STAMP) scan-trace
	mkdir -p $(SHIFT_DIR)
	$(call SCAN_RUN,$(SCAN_NETLIST)) $(call SIM_ACTIVITY_ARGS,$(SHIFT_DIR)/early.saif,$(SHIFT_SCOPE),0) \
	  > $(SHIFT_DIR)/early_shift.log 2>&1
	$(call SHIFT_POWER_RUN,$(SHIFT_DIR)/early.saif,$(SHIFT_DIR)/early.tsv) > $(SHIFT_DIR)/early_power.log 2>&1; \
	status=$$?; grep 'shift_power' $(SHIFT_DIR)/early_power.log; \
	test $$status -eq 1 && grep -q 'nets are unknown for part of the window' $(SHIFT_DIR)/early_power.log
	@echo "shift-power-selftest: failed as expected"
