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
# Layout (laypnr, run by the flow in place of openroad)
# ----------------------------------------------------------------------

PNR_EXE      ?= $(shell command -v laypnr)

# ----------------------------------------------------------------------
# Simulation (poppy)
# ----------------------------------------------------------------------

SIM_EXE      ?= poppy
SIM_SEED     ?= 1
SIM_CMD       = $(SIM_EXE) sim --seed $(SIM_SEED) --threads 4

# ----------------------------------------------------------------------
# Equivalence (eqcheck)
# ----------------------------------------------------------------------

EQUIV_EXE    ?= eqcheck
EQUIV_CMD     = $(EQUIV_EXE) --config
