# ----------------------------------------------------------------------
# hooks_handoff.tcl : laypnr settings for the timing model and its check
# ----------------------------------------------------------------------

# By default laypnr times gate inputs that carry one signal as switching
# together, which hastens their early edges, and sign-off's timer has no
# such rule. write_timing_model propagates one input at a time, so there
# every gate that the input reaches by two routes counts, such as the
# head, tail and stop muxes of u_pkt_out, which take pkt_tready both true
# and inverted. That made pkt_tready's hold check 4.5 to 9.5 ps too large
# at SS, while the flat block applied the rule only at gates fed from one
# net (req_valid, cpl_tvalid, about 5 ps). The model, the flat block and
# the wrapper are therefore all timed with each input on its own, as
# sign-off times them.
set_joint_inputs 0
