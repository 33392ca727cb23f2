# ----------------------------------------------------------------------
# post_route.tcl : timing on the global routes
# ----------------------------------------------------------------------

source $::env(FLOW_ROOT)/flow/stage_report.tcl
report_stage 5_1_grt
