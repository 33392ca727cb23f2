# ----------------------------------------------------------------------
# shift_power.tcl : scan shift power from simulated net activity
# ----------------------------------------------------------------------

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

proc fail {text} {
  puts "shift_power: FAIL $text"
  exit 1
}

# ----------------------------------------------------------------------
# Activity window
# ----------------------------------------------------------------------

# The simulator writes the nets of the block's scope, one line each, and
# a nested group for each macro's ports. Only the block's own nets are
# taken, since every pin hangs on one of them.
set saif_path [setting POWER_SAIF]
set scope     [split [setting POWER_SCOPE] /]
if {![file readable $saif_path]} {
  fail "no activity file $saif_path"
}

set saif      [open $saif_path]
set groups    {}
set instances {}
set duration  ""
set timescale ""
set unknown   {}
set line_number 0
array set toggles {}
array set high {}

while {[gets $saif line] >= 0} {
  incr line_number
  set line [string trim $line]
  if {[regexp {^\(DURATION ([0-9]+)\)$} $line -> value]} {
    set duration $value
  } elseif {[regexp {^\(TIMESCALE ([0-9]+) (fs|ps|ns|us)\)$} $line -> multiplier unit]} {
    set timescale [expr {$multiplier * [dict get {fs 1e-15 ps 1e-12 ns 1e-9 us 1e-6} $unit]}]
  } elseif {[regexp {^\(INSTANCE (\S+)$} $line -> name]} {
    lappend groups INSTANCE
    lappend instances [string map {\\ {}} $name]
  } elseif {$line eq "(NET"} {
    lappend groups NET
  } elseif {$line eq ")"} {
    if {[lindex $groups end] eq "INSTANCE"} {
      set instances [lrange $instances 0 end-1]
    }
    set groups [lrange $groups 0 end-1]
  } elseif {[lindex $groups end] eq "NET"} {
    if {![regexp {^\((\S+) \(T0 ([0-9]+)\) \(T1 ([0-9]+)\) \(TX ([0-9]+)\) \(TC ([0-9]+)\)\)$} \
            $line -> name low_time high_time unknown_time count]} {
      fail "$saif_path line $line_number: cannot read $line"
    }
    if {$instances ne $scope} continue
    set name [string map {\\ {}} $name]
    set toggles($name) $count
    set high($name) $high_time
    if {$unknown_time > 0} {
      lappend unknown $name
    }
  }
}
close $saif

if {$duration eq "" || $duration == 0 || $timescale eq ""} {
  fail "$saif_path gives no duration or time scale"
}
if {[array size toggles] == 0} {
  fail "$saif_path holds no net of [join $scope /]"
}

# An unknown net means the window opened before every chain was full.
if {[llength $unknown] > 0} {
  fail "[llength $unknown] nets are unknown for part of the window, first [lrange $unknown 0 4]"
}

# ----------------------------------------------------------------------
# Design at the slow corner
# ----------------------------------------------------------------------

foreach lef [setting POWER_LEFS] {
  read_lef $lef
}
foreach lib [setting POWER_LIBS] {
  read_liberty $lib
}
read_verilog [setting POWER_NETLIST]
link_design [setting POWER_TOP]

set ::clock_tree_built 1
read_sdc [setting POWER_SDC]
set_propagated_clock [all_clocks]
read_spef [setting POWER_SPEF]

# ----------------------------------------------------------------------
# Window checks
# ----------------------------------------------------------------------

set seconds [expr {$duration * $timescale}]
puts [format "window    %.1f ns from %s" [expr {$seconds * 1e9}] $saif_path]

# Every clock must run through the whole window at its constrained
# period, so that no idle time before or after the shifts dilutes it.
# The timer keeps periods in single precision, hence the loose match.
foreach clock [all_clocks] {
  set name   [get_name $clock]
  set period [sta::time_ui_sta [get_property $clock period]]
  set cycles [expr {$seconds / $period}]
  if {![info exists toggles($name)]} {
    fail "clock $name has no activity in $saif_path"
  }
  if {abs($cycles - round($cycles)) > 1e-3 || $toggles($name) != 2 * round($cycles)} {
    fail [format "clock %s toggles %d times in %.0f periods of %.3f ns" $name $toggles($name) $cycles [expr {$period * 1e9}]]
  }
  puts [format "clock     %s, %d cycles of %.3f ns" $name [expr {round($cycles)}] [expr {$period * 1e9}]]
}

# ----------------------------------------------------------------------
# Pin activity
# ----------------------------------------------------------------------

# Each pin takes the activity of its net, since the simulation gives nets
# rather than cell pins.
set annotated 0
set missing   {}
foreach net [get_nets *] {
  set name [string map {\\ {}} [get_full_name $net]]
  set pins [get_pins -quiet -of_objects $net]
  if {![info exists toggles($name)]} {
    if {[llength $pins] > 0} {
      lappend missing $name
    }
    continue
  }
  set density [expr {$toggles($name) / $seconds}]
  set duty    [expr {double($high($name)) / $duration}]
  foreach pin $pins {
    sta::set_power_pin_activity $pin $density $duty
    incr annotated
  }
}

set clock_names [lmap clock [all_clocks] { get_name $clock }]
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in $clock_names} continue
  if {![info exists toggles($name)]} {
    lappend missing $name
    continue
  }
  sta::set_power_input_port_activity $port [expr {$toggles($name) / $seconds}] \
    [expr {double($high($name)) / $duration}]
}

puts "activity  $annotated pins from [array size toggles] nets"
if {[llength $missing] > 0} {
  fail "[llength $missing] nets or inputs have no activity, first [lrange $missing 0 4]"
}

# ----------------------------------------------------------------------
# Instance power
# ----------------------------------------------------------------------

set table_path [setting POWER_TABLE]
set table [open $table_path w]
puts $table [join {instance cell internal_w switching_w leakage_w total_w} \t]
set scene [sta::cmd_scene]
set rows 0
foreach instance [sta::network_leaf_instances] {
  set cell [get_property $instance ref_name]
  set power [sta::instance_power $instance $scene]
  if {[llength $power] != 4} {
    fail "no power for [get_full_name $instance]"
  }
  puts $table [join [list [string map {\\ {}} [get_full_name $instance]] $cell {*}$power] \t]
  incr rows
}
close $table
puts "table     $table_path, $rows instances"

report_power

# ----------------------------------------------------------------------
# Not in the estimate
# ----------------------------------------------------------------------

set macro_outputs 0
set macro_toggling 0
foreach instance [[ord::get_db_block] getInsts] {
  if {![[$instance getMaster] isBlock]} continue
  foreach terminal [$instance getITerms] {
    set net [$terminal getNet]
    if {$net eq "NULL" || ![$terminal isOutputSignal]} continue
    incr macro_outputs
    if {$toggles([string map {\\ {}} [$net getName]]) > 0} {
      incr macro_toggling
    }
  }
}

puts "not included:"
puts "  glitches, because the simulation has no cell delays"
puts "  the capture cycles, as only the shift cycles were simulated"
puts "  the shifts before every chain was full, whose flops were unknown"
puts "  the macro power that the specification gives for function alone"
puts "  read data of the macros, $macro_toggling of $macro_outputs macro outputs toggling in the window"
puts "  functional inputs, held idle by the tester"
puts "shift_power: done"
