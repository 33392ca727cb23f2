# ----------------------------------------------------------------------
# tools.mk : synthesis, layout, simulation and equivalence commands
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Synthesis (gatesyn)
# ----------------------------------------------------------------------

SYNTH_EXE    ?= gatesyn
SYNTH_SCRIPT  = tools/synth.tcl
SYNTH_VT     ?= RVT LVT SLVT
SYNTH_CMD     = TXG_SYNTH_VT="$(SYNTH_VT)" $(SYNTH_EXE) $(SYNTH_SCRIPT)

# Macro models and a port-only clock gate are trusted, so lint reads them
# first. The kit's own cell models hold primitives that lint refuses.
LINT_CELLS    = build/lint/cells.v
LINT_MODELS   = $(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x128.v \
                rtl/models/fakeregfile_32x46.v \
                $(LINT_CELLS)
LINT_CMD      = $(SYNTH_EXE) lint --rules chip --empty-blackboxes $(addprefix --ours ,$(LINT_MODELS))

# ----------------------------------------------------------------------
# Layout (laypnr)
# ----------------------------------------------------------------------

# The layout settings have a file of their own, which the layout steps
# take as an input, so that other changes here redo no layout step.
include $(dir $(lastword $(MAKEFILE_LIST)))layout.mk

# ----------------------------------------------------------------------
# Simulation (poppy)
# ----------------------------------------------------------------------

SIM_EXE      ?= poppy
SIM_SEED     ?= 1
SIM_CMD       = $(SIM_EXE) sim --seed $(SIM_SEED) --threads 4
SIM_DEFINE    = -D

# ----------------------------------------------------------------------
# Equivalence (eqcheck)
# ----------------------------------------------------------------------

EQUIV_EXE     ?= eqcheck
EQUIV_CMD      = $(EQUIV_EXE) --config
EQUIV_THREADS ?= 8
EQUIV_WALL    ?= 1800
EQUIV_DIR      = build/equiv
EQUIV_NETLIST ?= $(ECO_RESULTS)/6_final.v

# The reference is written by synthesis from the RTL, and the stages of
# the synthesis run that fed the layout guide the search.
EQUIV_RUN      = SYNTH_EXE="$(SYNTH_EXE)" EQUIV_CMD="$(EQUIV_CMD)" \
                 EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_WALL=$(EQUIV_WALL) FLOW_HOME=$(FLOW_HOME) \
                 tools/equiv.sh
EQUIV_ARGS     = $(EQUIV_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v $(SYNTH_DIR) $(TOP) $(RTL_FILES)

.PHONY: equiv equiv-selftest
equiv:
	$(EQUIV_RUN) prove $(EQUIV_DIR)/final $(EQUIV_ARGS)

# The same proof on a copy with one inverter made a buffer must end in a
# difference at a pin behind that cell.
equiv-selftest:
	$(EQUIV_RUN) selftest $(EQUIV_DIR)/selftest $(EQUIV_ARGS)
