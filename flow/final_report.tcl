# ----------------------------------------------------------------------
# final_report.tcl : extracted timing of the final layout
# ----------------------------------------------------------------------

source $::env(FLOW_ROOT)/flow/stage_report.tcl

# The stock report reads the parasitics once, which leaves the fast
# corner's hold a few ps off. Each corner reads them here.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
report_stage 6_final
