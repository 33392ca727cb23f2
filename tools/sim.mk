# ----------------------------------------------------------------------
# sim.mk : simulator options of the netlist and four-state checks
# ----------------------------------------------------------------------

# SIM_CMD from tools.mk starts a four-state run of the listed files.
SIM_TOP_ARG      = --top
SIM_INCLUDE_ARG  = -I

# The kit's cell models carry zero-delay specify blocks, which every run
# that reads them leaves out.
SIM_CELL_ARGS    = -nospecify
