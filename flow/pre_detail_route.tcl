# ----------------------------------------------------------------------
# pre_detail_route.tcl : settings before detailed route
# ----------------------------------------------------------------------

source $::env(FLOW_ROOT)/flow/stage_report.tcl
tool_hook route
