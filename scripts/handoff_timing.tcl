# ----------------------------------------------------------------------
# handoff_timing.tcl : port slack of the flat block or its model
# ----------------------------------------------------------------------

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "handoff_timing: $name is not set"
  }
  return $::env($name)
}

set view [setting TIMING_VIEW]
set out  [setting TIMING_OUT]
file mkdir $out

foreach lib [setting TIMING_LIBS] {
  read_liberty $lib
}

# The flat block and the model's wrapper are timed with the settings that
# the model was written with, from the tool's hook for the hand-off views.
source [file join [setting FLOW_TOOL_HOOKS] hooks_handoff.tcl]

# Worst slack of each port, in ps. A port without a check is written as
# none.
proc worst_slack_of {side port} {
  set direction [get_property $port direction]
  set ends [expr {$direction eq "input" ? "-from" : "-to"}]
  with_output_to_variable text {
    report_checks $ends $port -path_delay $side -format json
  }
  if {![regexp {"slack":\s*([-+0-9.eE]+)} $text]} {
    return none
  }

  # The report rounds to four digits, so the slack comes from the port.
  format %.3f [get_property $port slack_$side]
}

# The common clock path credit of a port is what its worst slack loses
# without that credit, which the model cannot carry. It can come from
# another path than the worst one with the credit: tag_valid's worst setup
# path had 15.7 ps of credit, and a path 0.6 ps behind it 32.6 ps.
proc worst_path {side port} {
  set slack [worst_slack_of $side $port]
  if {$slack eq "none" || ![info exists ::slack_without_credit]} {
    return [list $slack 0.000]
  }
  set without [dict get $::slack_without_credit [get_full_name $port] $side]
  if {$without eq "none"} {
    return [list $slack 0.000]
  }
  list $slack [format %.3f [expr {max(0.0, $slack - $without)}]]
}

proc write_slacks {file} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set channel [open $file w]
  puts $channel "port\tdirection\tsetup\tsetup_crpr\thold\thold_crpr"
  set ports {}
  foreach port [get_ports *] {
    dict set ports [get_full_name $port] $port
  }
  foreach name [lsort -dictionary [dict keys $ports]] {
    set port [dict get $ports $name]
    if {$name in $clock_ports} {
      puts $channel "$name\tclock\tnone\t0\tnone\t0"
      continue
    }
    set setup [worst_path max $port]
    set hold  [worst_path min $port]
    puts $channel [join [list $name [get_property $port direction] {*}$setup {*}$hold] "\t"]
  }
  close $channel
}

# ----------------------------------------------------------------------
# Flat block
# ----------------------------------------------------------------------

# The routed netlist with its extracted wires and the block's own
# constraints, one corner a session, as sign-off times it.
if {$view eq "flat"} {
  read_verilog [setting TIMING_NETLIST]
  link_design [setting TIMING_TOP]
  set ::clock_tree_built 1
  read_spef [setting TIMING_SPEF]
  read_sdc [setting TIMING_SDC]
  set_propagated_clock [all_clocks]

  sta::set_crpr_enabled 0
  set ::slack_without_credit [dict create]
  foreach port [get_ports *] {
    foreach side {max min} {
      dict set ::slack_without_credit [get_full_name $port] $side [worst_slack_of $side $port]
    }
  }
  sta::set_crpr_enabled 1

  write_slacks $out/flat.tsv
  write_sdc -digits 4 $out/flat.sdc

  # Port budgets for the wrapper. The block's budgets count from a register
  # clock pin inside it, which the model hides, so each delay takes that
  # pin's clock arrival as a number: late for a late launch or an early
  # capture's complement, as the timer applies it.
  set source [open $out/flat.sdc r]
  set text [string map [list "\\\n" " "] [read $source]]
  close $source
  set budgets [open $out/budgets.sdc w]
  set excepted [open $out/excepted.txt w]
  foreach line [split $text "\n"] {
    set command [lindex [split [string trim $line]] 0]
    switch -- $command {
      create_clock - set_clock_uncertainty - set_propagated_clock -
      set_case_analysis - set_driving_cell - set_load - set_input_transition {
        if {$command eq "set_load" && ![string match "*get_ports*" $line]} continue
        puts $budgets $line
      }
      set_timing_derate {
        if {![string match {*\[get_*} $line]} { puts $budgets $line }
      }
      set_input_delay - set_output_delay {
        if {![regexp {^(.*?)-reference_pin \[get_pins \{([^\}]+)\}\](.*)$} $line -> head pin tail]} {
          puts $budgets $line
          continue
        }
        set edge [expr {[string match "*-clock_fall*" $line] ? "fall" : "rise"}]
        set early [get_property [get_pins $pin] arrival_min_$edge]
        set late  [get_property [get_pins $pin] arrival_max_$edge]
        regexp {^(set_\w+_delay) ([-+0-9.eE]+) (.*)$} "$head$tail" -> command value rest
        set sides {}
        foreach side {-min -max} {
          if {[regsub -all "(^|\\s)${side}(?=\\s|\$)" $rest " " rest]} { lappend sides $side }
        }
        if {![llength $sides]} { set sides {-min -max} }
        foreach side $sides {
          if {$command eq "set_input_delay"} {
            set shift [expr {$side eq "-max" ? $late : $early}]
          } else {
            set shift [expr {$side eq "-max" ? -$early : -$late}]
          }
          puts $budgets [format "%s %.4f %s %s" $command [expr {$value + $shift}] $side [string trim $rest]]
        }
      }
      set_max_delay - set_min_delay - set_false_path - set_multicycle_path {
        foreach port [regexp -all -inline {get_ports \{[^\}]+\}} $line] {
          puts $excepted [lindex $port 1]
        }
      }
    }
  }
  close $budgets
  close $excepted
  exit
}

# ----------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------

# The block's model instanced once in a wrapper, which carries the port
# budgets and the derates that a top applies to every instance. The
# model's checks hold the block's derates, its delays do not, so the
# instance takes them as any cell does.
if {$view eq "model"} {
  read_liberty [setting TIMING_MODEL]
  read_verilog [setting TIMING_WRAPPER]
  link_design [setting TIMING_TOP]
  read_sdc [setting TIMING_SDC]
  set_propagated_clock [all_clocks]

  write_slacks $out/model.tsv
  exit
}

error "handoff_timing: unknown view $view"
