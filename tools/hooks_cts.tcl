# ----------------------------------------------------------------------
# hooks_cts.tcl : laypnr settings for the clock tree step
# ----------------------------------------------------------------------

# laypnr buffers nets against crosstalk, resets and macro inputs among
# them, even without set_signoff_aim. No limit of the block asks for it,
# and its buffers take tracks that the crossbar needs. The setting is
# kept in the database for the later steps.
set_signoff_parts -noise_cures 0
