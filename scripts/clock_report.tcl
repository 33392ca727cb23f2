# ----------------------------------------------------------------------
# clock_report.tcl : clock skew, insertion delay and utilization
# ----------------------------------------------------------------------

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "clock_report: $name is not set"
  }
  return $default
}

# A limit that is given and broken, or a figure that cannot be measured,
# ends the run with exit status 1.
proc fail {text} {
  puts "clock_report: FAIL $text"
  exit 1
}

# ----------------------------------------------------------------------
# Layout and timing
# ----------------------------------------------------------------------

foreach lef [setting CLOCK_LEFS] {
  read_lef $lef
}
foreach lib [setting CLOCK_LIBS] {
  read_liberty $lib
}
read_def [setting CLOCK_DEF]

# One corner's Liberty is loaded, as sign-off times each corner alone.
set ::clock_tree_built 1
read_sdc [setting CLOCK_SDC]
set_propagated_clock [all_clocks]

if {[setting CLOCK_SPEF none] ne "none"} {
  read_spef [setting CLOCK_SPEF]
  set wires "extracted"
} else {
  source [setting CLOCK_RC]
  # clock wires on M4 to M7, as the tree was built
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set wires "placement estimate"
}

set corner [setting CLOCK_CORNER]
set block  [ord::get_db_block]
set report [open [setting CLOCK_REPORT] w]

proc line {text} {
  puts $::report $text
  puts $text
}

proc mid_arrival {pin edge} {
  set early [get_property $pin arrival_min_$edge]
  set late  [get_property $pin arrival_max_$edge]
  if {$early eq "" || $late eq ""} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

# ----------------------------------------------------------------------
# Clock sinks
# ----------------------------------------------------------------------

# Every rising-edge register, behind clock gates too, and every macro
# clock pin. Sign-off's own latency figures leave the macros out.
set ::macro_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      lappend ::macro_masters [$master getName]
    }
  }
}

line "Clock tree at corner $corner, $wires, from [file tail [setting CLOCK_DEF]]"
line ""
line [format "%-9s %-9s %6s %9s %9s %9s %9s %9s" clock sinks count "min ps" "mean ps" "max ps" "skew ps" "slew ps"]

set worst_skew 0.0
set worst_slew 0.0
set means [dict create]

proc is_macro {pin} {
  return [expr {[[[$pin instance] cell] name] in $::macro_masters}]
}

foreach clock [all_clocks] {
  set name [get_name $clock]
  set sinks [dict create registers {} macros {}]
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {![is_macro $pin]} {
      dict lappend sinks registers $pin
    }
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {$pin eq "NULL" || $pin eq "" || ![sta::is_clock $pin]} {
        continue
      }
      if {$name in [lmap item [get_property $pin clocks] {get_name $item}]} {
        dict lappend sinks macros $pin
      }
    }
  }
  if {[llength [dict get $sinks registers]] == 0} {
    fail "clock $name reaches no register"
  }

  foreach kind {registers macros} {
    set times {}
    set slews {}
    foreach pin [dict get $sinks $kind] {
      set time [mid_arrival $pin rise]
      if {$time eq ""} {
        fail "no clock arrival at [get_full_name $pin]"
      }
      lappend times $time
      lappend slews [get_property $pin slew_max]
      dict set arrival_of [get_full_name $pin] $time
    }
    if {[llength $times] == 0} {
      continue
    }
    set low   [tcl::mathfunc::min {*}$times]
    set high  [tcl::mathfunc::max {*}$times]
    set mean  [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set slew  [tcl::mathfunc::max {*}$slews]
    line [format "%-9s %-9s %6d %9.1f %9.1f %9.1f %9.1f %9.1f" \
      $name $kind [llength $times] $low $mean $high [expr {$high - $low}] $slew]
    set worst_slew [expr {max($worst_slew, $slew)}]
    if {$kind eq "registers"} {
      dict set means $name $mean
      set worst_skew [expr {max($worst_skew, $high - $low)}]
    }
  }
  dict set sinks_of $name $sinks
}

# ----------------------------------------------------------------------
# Macros against the registers
# ----------------------------------------------------------------------

line ""
line [format "%-48s %-9s %12s" "macro clock pin" clock "from mean ps"]
dict for {name sinks} $sinks_of {
  foreach pin [dict get $sinks macros] {
    set offset [expr {[dict get $arrival_of [get_full_name $pin]] - [dict get $means $name]}]
    line [format "%-48s %-9s %12.1f" [get_full_name $pin] $name $offset]
  }
}

# ----------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------

# Sign-off holds the registers on port paths to a window around the mean.
line ""
line [format "%-9s %6s %14s  %s" clock count "worst off ps" "register"]
# The paths of one search are gone once the next search starts.
set port_registers [dict create]
foreach {side ports end} [list -from [all_inputs -no_clocks] endpoint -to [all_outputs] startpoint] {
  foreach path [find_timing_paths $side $ports -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
    set inst [[get_property $path $end] instance]
    if {$inst ne "NULL" && $inst ne ""} {
      dict set port_registers [get_full_name $inst] 1
    }
  }
}
dict for {name mean} $means {
  set count 0
  set worst 0.0
  set worst_name "-"
  foreach pin [dict get $sinks_of $name registers] {
    set inst_name [get_full_name [$pin instance]]
    if {![dict exists $port_registers $inst_name]} {
      continue
    }
    incr count
    set offset [expr {abs([dict get $arrival_of [get_full_name $pin]] - $mean)}]
    if {$offset > $worst} {
      set worst      $offset
      set worst_name $inst_name
    }
  }
  line [format "%-9s %6d %14.1f  %s" $name $count $worst $worst_name]
}

# ----------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------

# Cells, taps and macros over the core, as sign-off counts it. Fillers
# and decaps are left out.
proc um2 {box} {
  return [expr {[ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
}

set cell_area  0.0
set tap_area   0.0
set macro_area 0.0
set fill_area  0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  switch -regexp -- [$master getName] {
    {^(FILLER|DECAP)} { set fill_area [expr {$fill_area + $area}] }
    {^TAPCELL}        { set tap_area [expr {$tap_area + $area}] }
    default {
      if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
      } else {
        set cell_area [expr {$cell_area + $area}]
        incr cell_count
      }
    }
  }
}
set core_area [um2 [$block getCoreArea]]

line ""
line [format "%-28s %12s" "area" "um2"]
line [format "%-28s %12.1f" "core" $core_area]
line [format "%-28s %12.1f" "cells ($cell_count)" $cell_area]
line [format "%-28s %12.1f" "taps" $tap_area]
line [format "%-28s %12.1f" "macros" $macro_area]
line [format "%-28s %12.1f" "fillers and decaps" $fill_area]
line [format "%-28s %12.1f" "utilization %" [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
close $report

# ----------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------

if {[setting CLOCK_MAX_SKEW none] ne "none" && $worst_skew > $::env(CLOCK_MAX_SKEW)} {
  fail [format "register skew %.1f ps is over %s ps at %s" $worst_skew $::env(CLOCK_MAX_SKEW) $corner]
}
if {[setting CLOCK_MAX_SLEW none] ne "none" && $worst_slew > $::env(CLOCK_MAX_SLEW)} {
  fail [format "clock pin slew %.1f ps is over %s ps at %s" $worst_slew $::env(CLOCK_MAX_SLEW) $corner]
}
