# ----------------------------------------------------------------------
# handoff.tcl : abstract, constraints and timing model of the block
# ----------------------------------------------------------------------

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "handoff: $name is not set"
  }
  return $::env($name)
}

set view   [setting HANDOFF_VIEW]
set output [setting HANDOFF_OUTPUT]

# ----------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------

foreach lef [setting HANDOFF_LEFS] {
  read_lef $lef
}
if {$view ne "abstract"} {
  foreach lib [setting HANDOFF_LIBS] {
    read_liberty $lib
  }
}
read_def [setting HANDOFF_DEF]

# ----------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------

# Every layer in use is blocked over the whole die, the supply straps on
# M8 and M9 too, so the top meets the block only at its pins.
if {$view eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $output
  exit
}

# ----------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------

# One corner a session, as sign-off times it. The port budgets follow the
# built tree, so the SPEF is read before the constraints.
set ::clock_tree_built 1
read_spef [setting HANDOFF_SPEF]
read_sdc [setting HANDOFF_SDC]
set_propagated_clock [all_clocks]

# One mode's constraints, with the port budgets written against the
# register clock pin that the mean arrival picked, so that they no
# longer need the arrival procedures.
if {$view eq "sdc"} {
  write_sdc -no_timestamp -digits 3 $output
  exit
}

# Settings that only the router's own commands can express come from the
# tool's hook for this view.
if {$view eq "model"} {
  set corner [setting HANDOFF_CORNER]
  source [file join [setting FLOW_TOOL_HOOKS] hooks_handoff.tcl]
  write_timing_model -library_name txg_$corner -cell_name txg $output
  exit
}

error "handoff: unknown view $view"
