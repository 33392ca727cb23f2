# ----------------------------------------------------------------------
# power.mk : simulator options of the activity dump
# ----------------------------------------------------------------------

# SAIF of the nets in one scope (given with slashes), from a start time in
# simulator ticks to the end of the run. The ticks are the finest time
# precision of the sources, picoseconds for the netlist runs.
SIM_ACTIVITY_ARGS = --activity $(1) --activity-scope $(subst /,.,$(2)) --activity-from $(3)
