# ----------------------------------------------------------------------
# hold_trim.tcl : hold buffers that the margin does not need
# ----------------------------------------------------------------------

# Hold repair pads a path in whole buffers, at the tree step and again
# on global routes, so a padded path often ends a buffer or more past
# its margin. A hold buffer goes when the worst hold slack through it,
# less its own delay, still keeps the margin and a cushion for the load
# that its driver takes over. A round takes at most one buffer of each
# chain or of one worst path, and the slacks are timed again before the
# next.
proc hold_trim_delay {inst} {
  set input  [sta::find_pin "[$inst getName]/A"]
  set output [sta::find_pin "[$inst getName]/Y"]
  set delay 0.0
  foreach edge {rise fall} {
    set in_time  [get_property $input arrival_min_$edge]
    set out_time [get_property $output arrival_min_$edge]
    if {$in_time eq "" || $out_time eq "" || abs($in_time) > 1e6 || abs($out_time) > 1e6} {
      return ""
    }
    set delay [expr {max($delay, $out_time - $in_time)}]
  }
  return $delay
}

# The hold buffers joined to this one through nets, in series or fanned
# out, which share its paths.
proc hold_trim_chain {inst} {
  set names   [dict create [$inst getName] 1]
  set pending [list $inst]
  while {[llength $pending] > 0} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$current getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set name [[$other getInst] getName]
        if {![dict exists $names $name] && [regexp {^hold[0-9]+$} $name]} {
          dict set names $name 1
          lappend pending [$other getInst]
        }
      }
    }
  }
  return [dict keys $names]
}

# Start, end and hold buffers of the worst hold path through the buffer.
proc hold_trim_path {inst} {
  set ends [sta::find_timing_paths -through [sta::find_pin "[$inst getName]/Y"] -path_delay min \
              -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    return {}
  }
  set end   [lindex $ends 0]
  set pins  [[$end path] pins]
  set names [list [get_full_name [lindex $pins 0]] [get_full_name [$end pin]]]
  foreach pin $pins {
    if {[regexp {^(hold[0-9]+)/} [get_full_name $pin] -> name]} {
      lappend names $name
    }
  }
  return [lsort -unique $names]
}

# A hold buffer that drives more than one input, or a wire longer than
# reach_um, also spares its driver that load. Taken out, it left an
# OAI22x1 driving two RAM write data pins 46 fF away, and setup fell to
# -106 ps on global routes, so such a buffer stays.
proc hold_trim_isolates {inst reach_um} {
  set net   [[$inst findITerm Y] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || [llength [$net getBTerms]] > 0} {
    return 1
  }
  set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
  set there [[[lindex $loads 0] getInst] getBBox]
  set reach [expr {abs([[$inst getBBox] xCenter] - [$there xCenter]) + abs([[$inst getBBox] yCenter] - [$there yCenter])}]
  return [expr {$reach > $reach_um * $dbu}]
}

proc hold_trim {margin cushion rounds} {
  set block   [ord::get_db_block]
  set removed 0
  for {set round 0} {$round < $rounds} {incr round} {
    set candidates {}
    foreach inst [$block getInsts] {
      if {![regexp {^hold[0-9]+$} [$inst getName]] || [$inst isDoNotTouch] || [hold_trim_isolates $inst 20]} {
        continue
      }
      set slack [get_property [sta::find_pin "[$inst getName]/Y"] slack_min]
      set delay [hold_trim_delay $inst]
      if {$slack eq "" || $delay eq "" || $slack > 1e6} {
        continue
      }
      set left [expr {$slack - $delay}]
      if {$left >= $margin + $cushion} {
        lappend candidates [list $inst $left]
      }
    }

    # the most slack first, and no two buffers of one chain in a round
    set chosen {}
    set blocked [dict create]
    foreach entry [lsort -real -decreasing -index 1 $candidates] {
      set inst [lindex $entry 0]
      if {[dict exists $blocked [$inst getName]]} {
        continue
      }
      set path [hold_trim_path $inst]
      if {[llength $path] == 0} {
        continue
      }
      set free 1
      foreach name $path {
        if {[dict exists $blocked $name]} {
          set free 0
        }
      }
      if {!$free} {
        continue
      }
      lappend chosen $inst
      foreach name [concat [hold_trim_chain $inst] $path] {
        dict set blocked $name 1
      }
    }
    if {[llength $chosen] == 0} {
      break
    }

    global_route -start_incremental
    remove_buffers {*}[lmap inst $chosen {$inst getName}]
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    incr removed [llength $chosen]
    utl::info FLW 955 [format "hold trim round %d: %d of %d candidates removed, hold %.1f ps, setup %.1f ps" \
      $round [llength $chosen] [llength $candidates] [worst_slack -min] [worst_slack -max]]
  }
  return $removed
}
