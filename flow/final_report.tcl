# ----------------------------------------------------------------------
# final_report.tcl : extracted timing of the final layout
# ----------------------------------------------------------------------

source $::env(FLOW_ROOT)/flow/stage_report.tcl

# The stock report reads the parasitics once, which leaves the fast
# corner's hold a few ps off. Each corner reads them here.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# The constraints carried from the routing steps count the port budgets
# from a reference register chosen before detailed routing. Sign-off
# reads the constraint files afresh on the final layout, so the report
# does too, with the test inputs held as in the functional mode.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
report_stage 6_final
