# ----------------------------------------------------------------------
# gates.mk : scan shift and four-state reset simulations
# ----------------------------------------------------------------------

GATES_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
include $(GATES_ROOT)/tools/sim.mk

GATES_DIR      := build/gates
GATES_PYTHON    = $(or $(PYTHON),python3)
GATES_TIMEOUT  ?= 600
GATES_KIT       = $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/verilog
GATES_MACROS   := fakeram_256x128 fakeregfile_32x46
GATES_SIM       = $(or $(SIM_CMD),$(error SIM_CMD is not set, include the tool settings from tools/))

.PHONY: gates-models scan-trace scan-shift scan-shift-selftest xcheck xcheck-selftest

# ----------------------------------------------------------------------
# Models
# ----------------------------------------------------------------------

GATES_MODELS   := $(GATES_DIR)/models
GATES_RVT      := $(GATES_MODELS)/rvt.v
GATES_CELLS    := $(GATES_MODELS)/cells.v
GATES_RAM      := tb/fakeram_256x128.v
GATES_REGFILE  := rtl/models/fakeregfile_32x46.v

# The kit models the RVT cells alone. The LVT and SLVT cells share their
# function, so each flavour gets a renamed copy.
gates-models:
	mkdir -p $(GATES_MODELS)
	cat $(GATES_KIT)/stdcell/asap7sc7p5t_*.v $(GATES_KIT)/stdcell/empty.v > $(GATES_RVT)
	{ cat $(GATES_RVT); for vt in L SL; do sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $(GATES_RVT); done; } > $(GATES_CELLS)

# ----------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------

SCAN_NETLIST        ?= $(ECO_RESULTS)/6_final.v
SCAN_STITCH_REPORT  ?= $(FLOW_REPORTS)/scan_chains.rpt
SCAN_ORDER_REPORT   ?= $(FLOW_REPORTS)/scan_order.rpt
SCAN_DIR            := $(GATES_DIR)/scan
SCAN_BROKEN         := $(SCAN_DIR)/broken.v
SCAN_BREAK_CHAIN    ?= 3
SCAN_BREAK_POSITION ?= 600

SCAN_TRACE_ARGS = --cells $(GATES_RVT) $(GATES_RAM) $(GATES_REGFILE) \
                  --clock clk --clock 15=ring_clk
SCAN_RUN        = timeout $(GATES_TIMEOUT) $(GATES_SIM) $(SIM_CELL_ARGS) $(SIM_INCLUDE_ARG) $(SCAN_DIR) \
                  tb/scan_shift_tb.sv $(1) $(GATES_CELLS) $(SCAN_DIR)/macros.v $(SIM_TOP_ARG) scan_shift_tb

# Every scan flop must lie on one chain from scan_in[i] to scan_out[i] of
# one clock, as long as the chain report and in the place that the order
# report gives. The lengths and inversions found are what the flush
# expects.
scan-trace: gates-models
	@test -s "$(SCAN_NETLIST)" || { echo "scan-trace: no netlist $(SCAN_NETLIST)"; exit 1; }
	@test -s "$(SCAN_STITCH_REPORT)" || { echo "scan-trace: no chain report $(SCAN_STITCH_REPORT)"; exit 1; }
	@test -s "$(SCAN_ORDER_REPORT)" || { echo "scan-trace: no order report $(SCAN_ORDER_REPORT)"; exit 1; }
	mkdir -p $(SCAN_DIR)
	rm -f $(SCAN_DIR)/scan_chains.svh $(SCAN_DIR)/macros.v
	$(GATES_PYTHON) scripts/scan_chains.py trace $(SCAN_NETLIST) $(SCAN_TRACE_ARGS) \
	  --expect $(SCAN_STITCH_REPORT) --order $(SCAN_ORDER_REPORT) --report $(SCAN_DIR)/chains.rpt \
	  --header $(SCAN_DIR)/scan_chains.svh --stubs $(SCAN_DIR)/macros.v $(addprefix --stub ,$(GATES_MACROS))

scan-shift: scan-trace
	$(call SCAN_RUN,$(SCAN_NETLIST)) > $(SCAN_DIR)/shift.log 2>&1; status=$$?; \
	cat $(SCAN_DIR)/shift.log; \
	test $$status -eq 0 && grep -q '^SCAN SHIFT PASS' $(SCAN_DIR)/shift.log

# One link of a copy is moved past a flop. The trace must find the fork
# and the lost flop, and the flush, which expects the chains as stitched,
# must fail on that chain alone. An order report with two flops of that
# chain swapped must fail the trace of the true netlist at that place.
scan-shift-selftest: scan-trace
	$(GATES_PYTHON) scripts/scan_chains.py break $(SCAN_NETLIST) $(SCAN_BROKEN) $(SCAN_TRACE_ARGS) \
	  --chain $(SCAN_BREAK_CHAIN) --position $(SCAN_BREAK_POSITION)
	$(GATES_PYTHON) scripts/scan_chains.py trace $(SCAN_BROKEN) $(SCAN_TRACE_ARGS) > $(SCAN_DIR)/broken_trace.log 2>&1; status=$$?; \
	grep -E 'FAULT|scan chains' $(SCAN_DIR)/broken_trace.log; \
	test $$status -eq 1 \
	  && grep -q 'feeds the scan inputs of 2 flops' $(SCAN_DIR)/broken_trace.log \
	  && grep -q '1 scan flops lie on no chain' $(SCAN_DIR)/broken_trace.log
	$(call SCAN_RUN,$(SCAN_BROKEN)) > $(SCAN_DIR)/broken_shift.log 2>&1; status=$$?; \
	grep -v ' pass$$' $(SCAN_DIR)/broken_shift.log; \
	test $$status -ne 0 \
	  && grep -qE '^chain +$(SCAN_BREAK_CHAIN) .* FAIL$$' $(SCAN_DIR)/broken_shift.log \
	  && grep -q 'SCAN SHIFT FAIL: 1 of 16 chains' $(SCAN_DIR)/broken_shift.log
	awk -v chain=$(SCAN_BREAK_CHAIN) -v position=$(SCAN_BREAK_POSITION) \
	  '$$1 == chain && $$2 == position { split($$0, first); next } \
	   $$1 == chain && $$2 == position + 1 { print first[1], first[2], first[3], $$4, first[5]; \
	     print $$1, $$2, $$3, first[4], $$5; next } { print }' \
	  $(SCAN_ORDER_REPORT) > $(SCAN_DIR)/swapped_order.rpt
	! cmp -s $(SCAN_ORDER_REPORT) $(SCAN_DIR)/swapped_order.rpt
	$(GATES_PYTHON) scripts/scan_chains.py trace $(SCAN_NETLIST) $(SCAN_TRACE_ARGS) \
	  --order $(SCAN_DIR)/swapped_order.rpt > $(SCAN_DIR)/swapped_trace.log 2>&1; status=$$?; \
	grep -E 'FAULT|scan chains' $(SCAN_DIR)/swapped_trace.log; \
	test $$status -eq 1 \
	  && grep -q 'chain $(SCAN_BREAK_CHAIN) position $(SCAN_BREAK_POSITION) holds ' $(SCAN_DIR)/swapped_trace.log
	@echo "scan-shift-selftest: failed as expected"

# ----------------------------------------------------------------------
# Four-state reset check
# ----------------------------------------------------------------------

XCHECK_NETLIST ?= $(or $(SYNTH_NETLIST),build/synth/txg.v)
XCHECK_DIR     := $(GATES_DIR)/xcheck
XCHECK_BAD_DIR := $(XCHECK_DIR)/unreset
XCHECK_RTL      = $(or $(RTL_FILES),$(shell $(GATES_PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
XCHECK_RUN      = timeout $(GATES_TIMEOUT) $(GATES_SIM) $(SIM_CELL_ARGS) tb/xcheck_tb.sv $(1) \
                  $(GATES_REGFILE) $(GATES_RAM) $(GATES_CELLS) $(SIM_TOP_ARG) xcheck_tb
XCHECK_SUMMARY  = grep -E '^(unknown|judged|XCHECK|ERROR)' $(1)

# The RTL and the synthesized netlist each run, and each must pass.
xcheck: gates-models
	@test -s "$(XCHECK_NETLIST)" || { echo "xcheck: no netlist $(XCHECK_NETLIST)"; exit 1; }
	mkdir -p $(XCHECK_DIR)
	@failed=0; \
	for run in rtl netlist; do \
	  log=$(XCHECK_DIR)/$$run.log; \
	  if [ $$run = rtl ]; then files="$(XCHECK_RTL)"; else files="$(XCHECK_NETLIST)"; fi; \
	  $(call XCHECK_RUN,$$files) > $$log 2>&1; status=$$?; \
	  $(call XCHECK_SUMMARY,$$log); \
	  if [ $$status -eq 0 ] && grep -qx 'XCHECK PASS' $$log; then \
	    echo "xcheck $$run: pass"; \
	  else \
	    echo "xcheck $$run: FAIL (exit $$status, $$log)"; failed=1; \
	  fi; \
	done; \
	exit $$failed

# Two bad copies must fail. In the RTL copy the packet output's valid
# flop loses its reset, which leaves pkt_tvalid unknown in the first
# cycle after reset. In the netlist copy that flop takes its own output as
# data, so it keeps its power-up value.
XCHECK_HELD := $(XCHECK_DIR)/held.v

xcheck-selftest: gates-models
	@test -s "$(XCHECK_NETLIST)" || { echo "xcheck-selftest: no netlist $(XCHECK_NETLIST)"; exit 1; }
	rm -rf $(XCHECK_BAD_DIR)
	mkdir -p $(XCHECK_BAD_DIR)
	cp $(XCHECK_RTL) $(XCHECK_BAD_DIR)/
	sed -i "/^ *out_valid <= 1'b0;$$/d" $(XCHECK_BAD_DIR)/txg_pkt_out.sv
	test "$$(diff rtl/txg_pkt_out.sv $(XCHECK_BAD_DIR)/txg_pkt_out.sv | grep -c '^<')" -eq 1
	$(call XCHECK_RUN,$(addprefix $(XCHECK_BAD_DIR)/,$(notdir $(XCHECK_RTL)))) > $(XCHECK_BAD_DIR)/run.log 2>&1; status=$$?; \
	$(call XCHECK_SUMMARY,$(XCHECK_BAD_DIR)/run.log); \
	test $$status -ne 0 \
	  && grep -q '^unknown pkt_tvalid' $(XCHECK_BAD_DIR)/run.log \
	  && grep -q 'XCHECK FAIL' $(XCHECK_BAD_DIR)/run.log
	perl -0pe 's{(\\u_pkt_out\.out_valid\$$\S+\s+\([^;]*;)}{my $$b = $$1; my ($$q) = $$b =~ /\.QN\(([^)]+)\)/; $$b =~ s/\.D\([^)]+\)/.D($$q)/; $$b}e' \
	  $(XCHECK_NETLIST) > $(XCHECK_HELD)
	test "$$(diff $(XCHECK_NETLIST) $(XCHECK_HELD) | grep -c '^>')" -eq 1
	$(call XCHECK_RUN,$(XCHECK_HELD)) > $(XCHECK_DIR)/held.log 2>&1; status=$$?; \
	$(call XCHECK_SUMMARY,$(XCHECK_DIR)/held.log); \
	test $$status -ne 0 \
	  && grep -q '^unknown pkt_tvalid' $(XCHECK_DIR)/held.log \
	  && grep -q 'XCHECK FAIL' $(XCHECK_DIR)/held.log
	@echo "xcheck-selftest: failed as expected"
