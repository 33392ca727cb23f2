# ----------------------------------------------------------------------
# post_route.tcl : port buffers, port budgets and hold on global routes
# ----------------------------------------------------------------------

source $::env(FLOW_ROOT)/flow/stage_report.tcl
source $::env(FLOW_ROOT)/flow/port_buffers.tcl

set block [ord::get_db_block]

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
# sign-off measures it on the final layout, and hold is repaired once
# more against them.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -global_routing
report_stage 5_1_grt_before_hold

global_route -start_incremental
repair_timing -hold -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# ----------------------------------------------------------------------
# Completion inputs
# ----------------------------------------------------------------------

# On global routes the completion port registers read their clock about
# 35 ps later at FF than the extracted layout gives, so the repairs here
# put hold buffers on the cpl_tdata and cpl_tkeep paths that the final
# layout does not need (31 to 36 ps of hold left at FF), at about 35 ps of
# setup each at SS. Those added on global routes are taken out again, and
# the hold of these paths rests on the buffers of the tree step, checked
# on the extracted layout by the ECO stage.
proc input_cone {port depth} {
  set found {}
  set nets  [list [[ord::get_db_block] findBTerm $port]]
  set nets  [list [[lindex $nets 0] getNet]]
  for {set level 0} {$level < $depth && [llength $nets] > 0} {incr level} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
          continue
        }
        lappend found $inst
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  return $found
}

set route_hold_buffers [dict create]
foreach bterm [$block getBTerms] {
  if {![regexp {^cpl_t(data|keep)\[} [$bterm getName]]} {
    continue
  }
  foreach inst [input_cone [$bterm getName] 12] {
    set name [$inst getName]
    if {[regexp {^hold[0-9]+$} $name] && ![dict exists $::tree_hold_buffers $name]} {
      dict set route_hold_buffers $name 1
    }
  }
}
utl::info FLW 954 "[dict size $route_hold_buffers] hold buffers of global route taken off the completion inputs"
if {[dict size $route_hold_buffers] > 0} {
  global_route -start_incremental
  remove_buffers {*}[dict keys $route_hold_buffers]
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}
write_guides $::env(RESULTS_DIR)/route.guide

report_stage 5_1_grt
