# ----------------------------------------------------------------------
# post_route.tcl : port buffers and timing on the global routes
# ----------------------------------------------------------------------

source $::env(FLOW_ROOT)/flow/stage_report.tcl
source $::env(FLOW_ROOT)/flow/port_buffers.tcl

# ----------------------------------------------------------------------
# Input port buffers
# ----------------------------------------------------------------------

# The ports were buffered and held before the repairs after the tree. An
# input found without its buffer here gets one, and only its nets are
# routed again, but nothing repairs the timing after it.
if {[llength [unbuffered_inputs]] > 0} {
  utl::warn FLW 953 "input ports lost their buffers in the repairs at global route"
  global_route -start_incremental
  buffer_inputs
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  write_guides $::env(RESULTS_DIR)/route.guide
}

report_stage 5_1_grt
