# ----------------------------------------------------------------------
# hooks_route.tcl : laypnr settings for the routing steps
# ----------------------------------------------------------------------

# crosstalk cures stay off, as at the clock tree
set_signoff_parts -noise_cures 0
