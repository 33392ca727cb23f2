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
PNR_HOOKS     = $(abspath tools)

# laypnr refuses a global route with gcell edges short of tracks, unless
# -allow_congestion is given. Edges over the layer reserve that still have
# free tracks it reports as GRT-9010, which must say so of every edge.
PNR_OVERFLOW_CHECK = test -s $(1) && ! grep 'GRT-9010' $(1) | grep -v 'all have free tracks'

# The tree is bounded to 30 ps of skew at the slow corner and built of
# buffers alone, so that every leaf keeps the clock's phase for the
# macro clock pins that join it afterwards. The slew aim leaves room
# under sign-off's 60 ps at the typical corner.
PNR_CTS_ARGS  = -repair_clock_nets -max_skew 30 -max_slew 60 \
                -buf_list {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R}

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
