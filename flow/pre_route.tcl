# ----------------------------------------------------------------------
# pre_route.tcl : routing layers and capacity before global route
# ----------------------------------------------------------------------

source $::env(FLOW_ROOT)/flow/stage_report.tcl
tool_hook route

# Signals on M2 to M7, clocks on M4 to M7. M8 and M9 carry the mesh.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Capacity kept back on each layer for the detailed router, the most on
# M2 and M3, which carry the pin access. Smaller reserves on M4 to M7 took
# the gcell edges over the reserve from 1,850 tracks to 95, but crowded the
# tightest area of the lane band to 117% of what the detailed router fills
# with ease, against 108% with these. Every edge keeps free tracks.
set_global_routing_layer_adjustment M2 0.35
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5 0.25
set_global_routing_layer_adjustment M6 0.20
set_global_routing_layer_adjustment M7 0.20

# ----------------------------------------------------------------------
# Repair margin on global routes
# ----------------------------------------------------------------------

# The completion input paths lost 5 to 11 ps of setup from global route
# to the extracted layout, where the repairs here had left them at the
# 5 ps margin of the tree step. Their hold, read 15 to 25 ps too tight on
# these routes, took that setup for buffers. The repairs of this step, the
# hold repair of post_route.tcl too, keep 20 ps of setup in hand, so that
# hold buffers stop short of it and the extracted layout checks the rest.
set ::env(SETUP_SLACK_MARGIN) 20

# Global routes read hold within 0.2 ps of the extracted layout at the
# median and 10.8 ps tighter at the 0.1% point, so the steps here keep
# 12 ps, and the ECO stage mends what extraction finds under its margin.
set ::env(HOLD_SLACK_MARGIN) 12
