# ----------------------------------------------------------------------
# Makefile : build, checks and sign-off of the txg block
# ----------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
PYTHON      ?= python3

include tools/tools.mk

.PHONY: all
all: place

TOP         := txg
DESIGN_JSON := design.json
RTL_FILES   := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
BENCH_RUNS  := $(shell $(PYTHON) -c 'import json; print("\n".join(a.replace(" ", ",") for a in json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"]))')
CORE_PERIOD := $(shell $(PYTHON) -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["clocks"][0]["period_ns"])')

CONSTRAINTS := constraints/txg_func.sdc constraints/txg_shift.sdc constraints/txg_common.sdc

# ----------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------

# A step is redone when the content of its inputs changes, not their
# dates. Each stamp holds the inputs' checksums under their paths in the
# checkout, and is rewritten only when they differ, so a fresh checkout
# over a kept build/ redoes nothing. Each make writes its own scratch
# file, so that two lanes of CI can check a stamp at once.
STAMP_DIR := build/stamps

define content_stamp
$(STAMP_DIR)/$(1).sha256: FORCE
	@mkdir -p $(STAMP_DIR)
	@scratch=$$@.$$$$$$$$; \
	sha256sum $(2) | sed 's|  $(CURDIR)/|  |' > $$$$scratch && test -s $$$$scratch || { rm -f $$$$scratch; exit 1; }; \
	cmp -s $$$$scratch $$@ && rm -f $$$$scratch || mv $$$$scratch $$@
endef

.PHONY: FORCE
FORCE:

# ----------------------------------------------------------------------
# Restricted libraries
# ----------------------------------------------------------------------

LIB_DIR     := build/libs
LIB_STAMP   := $(LIB_DIR)/approved_cells.txt

.PHONY: libs
libs: $(LIB_STAMP)

$(eval $(call content_stamp,libs,scripts/make_libs.py))

$(LIB_STAMP): $(STAMP_DIR)/libs.sha256
	$(PYTHON) scripts/make_libs.py --out $(LIB_DIR)

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

SYNTH_DIR     := build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v

.PHONY: synth
synth: $(SYNTH_NETLIST)

$(eval $(call content_stamp,synth,$(RTL_FILES) $(CONSTRAINTS) $(SYNTH_SCRIPT) $(DESIGN_JSON)))

$(SYNTH_NETLIST): $(LIB_STAMP) $(STAMP_DIR)/synth.sha256
	mkdir -p $(SYNTH_DIR)
	rm -f $@
	$(SYNTH_CMD) $(SYNTH_DIR) constraints/txg_func.sdc $(TOP) $(RTL_FILES) 2>&1 | tee $(SYNTH_DIR)/synth.log
	test -s $@

# ----------------------------------------------------------------------
# Cell list check
# ----------------------------------------------------------------------

.PHONY: check-cells check-cells-selftest

# The bad netlist must fail on both of its cells and on its SLVT share.
check-cells-selftest: $(LIB_STAMP)
	mkdir -p build/check_cells
	$(PYTHON) scripts/check_cells.py tests/cases/bad_netlist.v > build/check_cells/selftest.txt; \
	status=$$?; cat build/check_cells/selftest.txt; \
	test $$status -eq 1 \
	  && grep -q 'refused NAND2xp33_ASAP7_75t_R' build/check_cells/selftest.txt \
	  && grep -q 'refused DFFHQNx1_ASAP7_75t_SL' build/check_cells/selftest.txt \
	  && grep -q 'FAIL SLVT share' build/check_cells/selftest.txt \
	  && echo "check-cells-selftest: failed as expected"
	$(PYTHON) scripts/check_cells.py tests/cases/bad_netlist.v build/check_cells/absent.v > build/check_cells/selftest_missing.txt; \
	status=$$?; cat build/check_cells/selftest_missing.txt; \
	test $$status -eq 2 \
	  && grep -q 'build/check_cells/absent.v: no such netlist' build/check_cells/selftest_missing.txt \
	  && echo "check-cells-selftest: missing netlist failed as expected"

# ----------------------------------------------------------------------
# Lint and testbench
# ----------------------------------------------------------------------

.PHONY: lint bench bench-lanes4
lint:
	mkdir -p build/lint
	echo 'module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK); endmodule' > $(LINT_CELLS)
	$(LINT_CMD) --top $(TOP) $(RTL_FILES) 2>&1 | tee build/lint/lint.log
	verilator --lint-only -Wno-SPECIFYIGN --top-module $(TOP) \
	  $(LINT_MODELS) $(RTL_FILES) 2>&1 | tee build/lint/verilator.log

# Kit cells in the RTL take the kit's models. Macro models come from
# tb/txg_tb.f, because the kit's SRAM model ORs a write into the old word.
BENCH_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# Each run of design.json, with the core period added as sign-off adds it.
bench:
	mkdir -p build/bench
	@test -f tb/txg_tb.f || { echo "bench: tb/txg_tb.f is missing"; exit 1; }
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  log=build/bench/$$(echo $${run#+} | tr -c 'A-Za-z0-9=_\n' '_').log; \
	  $(SIM_CMD) -f tb/txg_tb.f $(BENCH_MODELS) --top txg_tb $${run//,/ } +period_ns=$(CORE_PERIOD) > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
	    echo "bench $$run: pass"; \
	  else \
	    echo "bench $$run: FAIL (exit $$status, $$log)"; failed=1; \
	  fi; \
	done; \
	exit $$failed

# The queue order and FLUSH runs again on a block built with four lanes.
# The define sets the instance's LANES and the bench's lane count.
BENCH_LANES4_RUNS := +test=queue_order +test=flush_window

bench-lanes4:
	mkdir -p build/bench
	@failed=0; \
	for run in $(BENCH_LANES4_RUNS); do \
	  log=build/bench/lanes4_$${run#+test=}.log; \
	  $(SIM_CMD) $(SIM_DEFINE) TXG_TB_LANES=4 -f tb/txg_tb.f $(BENCH_MODELS) --top txg_tb $$run +period_ns=$(CORE_PERIOD) > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log && grep -qx 'lanes 4' $$log; then \
	    echo "bench-lanes4 $$run: pass"; \
	  else \
	    echo "bench-lanes4 $$run: FAIL (exit $$status, $$log)"; failed=1; \
	  fi; \
	done; \
	exit $$failed

# ----------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------

# The layout flow points EARLY_DATABASE at its placed DEF once it has one.
EARLY_DATABASE ?= $(SYNTH_NETLIST)
SIGNOFF_JOBS   ?= 4

.PHONY: early signoff-ci signoff routed coverage mutants
early: $(EARLY_DATABASE)
	signoff run signoff/txg.toml --early $(EARLY_DATABASE) --out build/signoff/txg.early

signoff-ci: $(LIB_STAMP)
	signoff run signoff/txg.toml --only lock,design,bench --out build/signoff/txg.ci

# The sources alone decide these two.
coverage: $(LIB_STAMP)
	signoff run signoff/txg.toml --only coverage -j $(SIGNOFF_JOBS) --out build/signoff/txg.coverage

mutants: $(LIB_STAMP)
	signoff run signoff/txg.toml --only mutants -j $(SIGNOFF_JOBS) --out build/signoff/txg.mutants

# The routed layout's checks that CI gates on: unconstrained endpoints and
# constraints that match nothing, macros, supply connections, unrouted
# nets and router violations, and slack in both modes at every corner.
ROUTED_CHECKS := lock,design,placement,macros,grid,routing,antenna,sdc,constrained,exceptions,corners,slack

routed: eco
	signoff run signoff/txg.toml --only $(ROUTED_CHECKS) -j $(SIGNOFF_JOBS) --out build/signoff/txg.routed

# The whole run, from the libraries through the final layout, with the
# project's own checks of the same layout, the hand-off views and the
# four-lane bench runs beside it. The checks run one after another while sign-off runs, each with its
# log in build/signoff/scripts, and any failure fails the run. The power
# by group reads sign-off's table, so it follows the run.
# SIGNOFF_ARGS adds options such as --record.
SIGNOFF_SCRIPTS := check-cells equiv scan-shift xcheck proofs clock-report handoff repair-cells shift-power bench-lanes4
SIGNOFF_AFTER   := power-groups
SIGNOFF_ARGS    ?=

signoff: $(SYNTH_NETLIST) eco
	@mkdir -p build/signoff/scripts; rm -f build/signoff/scripts/*.result; \
	( for step in $(SIGNOFF_SCRIPTS); do \
	    if $(MAKE) --no-print-directory $$step > build/signoff/scripts/$$step.log 2>&1; then \
	      echo pass > build/signoff/scripts/$$step.result; \
	    else \
	      echo FAIL > build/signoff/scripts/$$step.result; \
	    fi; \
	  done ) & scripts=$$!; \
	failed=0; \
	signoff run signoff/txg.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out build/signoff/txg || failed=1; \
	wait $$scripts; \
	for step in $(SIGNOFF_AFTER); do \
	  if $(MAKE) --no-print-directory $$step > build/signoff/scripts/$$step.log 2>&1; then \
	    echo pass > build/signoff/scripts/$$step.result; \
	  else \
	    echo FAIL > build/signoff/scripts/$$step.result; \
	  fi; \
	done; \
	for step in $(SIGNOFF_SCRIPTS) $(SIGNOFF_AFTER); do \
	  result=$$(cat build/signoff/scripts/$$step.result 2>/dev/null || echo FAIL); \
	  echo "signoff $$step: $$result"; \
	  test "$$result" = pass || failed=1; \
	done; \
	exit $$failed

# ----------------------------------------------------------------------
# Proofs of surviving mutants
# ----------------------------------------------------------------------

# Each proof reads the RTL and a copy with one sign-off mutant applied,
# matches their signals by name and proves by induction that every output
# agrees from any common state. The broken copy changes what the regfiles
# take and must fail, so that a proof that passes on anything is seen.
PROOF_DIR := build/proofs

define ctx_write_side
read_slang $(1) tests/proofs/ctx_write.sv --top ctx_write; hierarchy -top ctx_write; proc; flatten; opt_clean; rename ctx_write $(2)
endef

define ctx_write_proof
$(call ctx_write_side,rtl/txg_req_in.sv,gold); design -stash gold; $(call ctx_write_side,$(1),gate); design -copy-from gold -as gold gold; equiv_make -blacklist tests/proofs/ctx_write.blacklist gold gate equiv; hierarchy -top equiv; equiv_simple -seq 4; equiv_induct -seq 4; equiv_status -assert
endef

.PHONY: proofs
proofs:
	mkdir -p $(PROOF_DIR)
	$(PYTHON) tests/proofs/mutants.py ctx_data_enable $(PROOF_DIR)/ctx_data_enable.sv
	yosys -q -l $(PROOF_DIR)/ctx_data_enable.log -p '$(call ctx_write_proof,$(PROOF_DIR)/ctx_data_enable.sv)'
	grep -q 'Equivalence successfully proven' $(PROOF_DIR)/ctx_data_enable.log
	$(PYTHON) tests/proofs/mutants.py ctx_data_broken $(PROOF_DIR)/ctx_data_broken.sv
	! yosys -q -l $(PROOF_DIR)/ctx_data_broken.log -p '$(call ctx_write_proof,$(PROOF_DIR)/ctx_data_broken.sv)'
	grep -q 'unproven .equiv cells' $(PROOF_DIR)/ctx_data_broken.log
	@echo "proofs: ctx_data_enable proved, ctx_data_broken failed as expected"

-include flow/flow.mk
include model/model.mk
-include tb/gates.mk
-include flow/power.mk

# ----------------------------------------------------------------------
# Cell list check
# ----------------------------------------------------------------------

# Synthesis, each netlist that the layout flow writes (scan, placement,
# tree, global route, route, final) and the ECO stage's. Each one is a
# prerequisite, so that the check makes any that is missing, and the
# script fails on a path that it cannot read.
CHECK_NETLISTS = $(SYNTH_NETLIST) \
                 $(foreach stage,2_floorplan 3_place 4_cts 5_1_grt 5_route 6_final,$(FLOW_RESULTS)/$(stage).v) \
                 $(ECO_RESULTS)/6_final.v

check-cells: $(LIB_STAMP) $(CHECK_NETLISTS)
	mkdir -p build/check_cells
	$(PYTHON) scripts/check_cells.py --top $(TOP) --report build/check_cells/report.txt $(CHECK_NETLISTS)

# ----------------------------------------------------------------------
# Repair cell classes
# ----------------------------------------------------------------------

# The ECO netlist is read with every netlist that the layout steps wrote
# before it, so that each repair cell is put down to the step that added it.
REPAIR_DIR     := build/repair_cells
REPAIR_NETLIST ?= $(ECO_RESULTS)/6_final.v
REPAIR_STAGES  := $(foreach stage,2_floorplan 3_place 4_cts 5_1_grt 5_route 6_final,$(FLOW_RESULTS)/$(stage).v)
REPAIR_MODELS   = --cells $(GATES_RVT) $(GATES_RAM) $(GATES_REGFILE)

.PHONY: repair-cells repair-cells-selftest
repair-cells: gates-models $(REPAIR_STAGES) $(REPAIR_NETLIST)
	mkdir -p $(REPAIR_DIR)
	$(PYTHON) scripts/repair_cells.py $(REPAIR_NETLIST) --stages $(REPAIR_STAGES) $(REPAIR_MODELS) \
	  --report $(REPAIR_DIR)/report.txt --tsv $(REPAIR_DIR)/report.tsv

# The bad netlist leaves the output of one hold cell open.
repair-cells-selftest: gates-models
	mkdir -p $(REPAIR_DIR)
	$(PYTHON) scripts/repair_cells.py tests/cases/repair_cells_bad.v --top repair_cells_bad $(REPAIR_MODELS) \
	  > $(REPAIR_DIR)/selftest.txt 2>&1; \
	status=$$?; cat $(REPAIR_DIR)/selftest.txt; \
	test $$status -eq 1 \
	  && grep -q 'cannot follow the chain from hold2: net net5 has no load' $(REPAIR_DIR)/selftest.txt \
	  && echo "repair-cells-selftest: failed as expected"

# ----------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------

# The restricted libraries come first, since both lanes read them. Two
# lanes then run side by side: the layout with the checks on its
# netlists, and the sign-off checks that need the sources alone. Each step
# runs even when an earlier one failed, and the last line counts them. A
# step that cannot run fails.
CI_FLOW_STEPS  := check-cells-selftest synth final eco check-cells flow-check early routed \
                  equiv equiv-selftest scan-shift scan-shift-selftest xcheck xcheck-selftest handoff \
                  handoff-selftest repair-cells repair-cells-selftest power-groups-selftest \
                  shift-power shift-power-selftest
CI_BENCH_STEPS := signoff-ci bench-lanes4 coverage mutants

.PHONY: ci
ci:
	@mkdir -p build/ci; rm -f build/ci/*.result; \
	lane() { \
	  for step in "$$@"; do \
	    if $(MAKE) --no-print-directory $$step > build/ci/$$step.log 2>&1; then \
	      echo pass > build/ci/$$step.result; echo "ci $$step: pass"; \
	    else \
	      echo FAIL > build/ci/$$step.result; echo "ci $$step: FAIL"; tail -n 30 build/ci/$$step.log; \
	    fi; \
	  done; \
	}; \
	lane libs; \
	lane $(CI_BENCH_STEPS) > build/ci/bench_lane.txt 2>&1 & \
	lane $(CI_FLOW_STEPS); wait; cat build/ci/bench_lane.txt; \
	passed=0; failed=0; \
	for step in libs $(CI_FLOW_STEPS) $(CI_BENCH_STEPS); do \
	  if [ "$$(cat build/ci/$$step.result 2>/dev/null)" = pass ]; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
