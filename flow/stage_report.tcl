# ----------------------------------------------------------------------
# stage_report.tcl : timing summary of a step, tool hooks
# ----------------------------------------------------------------------

# Settings that only the router's own commands can express stay with the
# tool, in one hook file for each step.
proc tool_hook {step} {
  if {[info exists ::env(FLOW_TOOL_HOOKS)] && $::env(FLOW_TOOL_HOOKS) ne ""} {
    uplevel #0 [list source [file join $::env(FLOW_TOOL_HOOKS) hooks_$step.tcl]]
  }
}

proc report_heading {file text} {
  set channel [open $file a]
  puts $channel "\n[string repeat = 72]\n$text\n[string repeat - 72]"
  close $channel
}

# Slack at each corner, the worst paths and the limits, in one file of
# the reports folder. Setup is judged at the slow corner and hold at the
# fast one, but both are given at both.
proc report_stage {name} {
  set file [file join $::env(REPORTS_DIR) $name.rpt]
  close [open $file w]

  report_heading $file "slack by corner (ps)"
  set channel [open $file a]
  puts $channel [format "%-8s %10s %12s %10s %12s" corner setup_ws setup_tns hold_ws hold_tns]
  foreach corner $::env(CORNERS) {
    set row [format "%-8s %10.1f %12.1f %10.1f %12.1f" $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
    puts $channel $row
    utl::info FLW 940 "$name $row"
  }
  close $channel

  report_heading $file "worst setup endpoints, slow corner"
  report_checks -path_delay max -corner slow -group_path_count 20 -format end >> $file
  report_heading $file "worst hold endpoints, fast corner"
  report_checks -path_delay min -corner fast -group_path_count 20 -format end >> $file
  report_heading $file "worst setup path, slow corner"
  report_checks -path_delay max -corner slow -fields {slew cap fanout} -format full_clock_expanded >> $file
  report_heading $file "worst hold path, fast corner"
  report_checks -path_delay min -corner fast -fields {slew cap fanout} -format full_clock_expanded >> $file

  report_heading $file "clock skew and latency"
  report_clock_skew >> $file
  report_clock_skew -hold >> $file

  report_heading $file "slew, capacitance and fanout violations"
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file

  report_design_area
}
