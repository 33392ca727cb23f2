# ----------------------------------------------------------------------
# post_route.tcl : port buffers, port budgets and hold on global routes
# ----------------------------------------------------------------------

source $::env(FLOW_ROOT)/flow/stage_report.tcl
source $::env(FLOW_ROOT)/flow/port_buffers.tcl
source $::env(FLOW_ROOT)/flow/hold_trim.tcl

# ----------------------------------------------------------------------
# Input port buffers
# ----------------------------------------------------------------------

# The ports were buffered and held before the repairs after the tree. An
# input found without its buffer here gets one, and only its nets are
# routed again.
if {[llength [unbuffered_inputs]] > 0} {
  utl::warn FLW 953 "input ports lost their buffers in the repairs at global route"
  global_route -start_incremental
  buffer_inputs
  detailed_placement
  global_route -end_incremental
}

# ----------------------------------------------------------------------
# Port budgets on the routed tree
# ----------------------------------------------------------------------

# The constraints of the later steps keep the reference register that the
# tree step chose on placement estimates. Read again here, the budgets
# count from the mean arrival of the tree on its global routes, as
# sign-off measures it on the final layout. Hold buffers beyond the margin
# go, and the ends left under it are repaired once more.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -global_routing
report_stage 5_1_grt_before_hold

set trimmed [hold_trim $::env(HOLD_SLACK_MARGIN) 2 4]
utl::info FLW 956 "$trimmed hold buffers removed beyond the margin"

global_route -start_incremental
repair_timing -hold -hold_missed_only -setup_margin $::env(SETUP_SLACK_MARGIN) \
  -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide

report_stage 5_1_grt
