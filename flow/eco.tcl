# ----------------------------------------------------------------------
# eco.tcl : timing repair on the routed database
# ----------------------------------------------------------------------

source $::env(FLOW_ROOT)/flow/stage_report.tcl

set results $::env(ECO_RESULTS)
set kit     $::env(ECO_PLATFORM)
set ::env(REPORTS_DIR) $results
set ::env(CORNERS)     {slow fast}

# ----------------------------------------------------------------------
# Design and libraries
# ----------------------------------------------------------------------

define_corners slow fast
foreach lib $::env(ECO_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(ECO_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_INPUT)
set block [ord::get_db_block]

# Wires that the repair adds are estimated as in the flow until they are
# extracted.
source $kit/setRC.tcl
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------

# Sign-off extracts with the kit's rules and its own via resistances, in
# ohms, which the technology file leaves at zero. They are set only for
# the extraction and taken back, so the database keeps the kit's values.
set cut_ohms {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}

proc extract {spef} {
  set tech [ord::get_db_tech]
  set kept {}
  foreach {name ohms} $::cut_ohms {
    set layer [$tech findLayer $name]
    dict set kept $name [$layer getResistance]
    $layer setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(ECO_RULES)
  write_spef $spef
  dict for {name ohms} $kept {
    [$tech findLayer $name] setResistance $ohms
  }
}

proc read_parasitics {spef} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# ----------------------------------------------------------------------
# Timing as sign-off reads it
# ----------------------------------------------------------------------

# The constraints are read afresh on the routed tree, so the port budgets
# count from its mean clock arrival, with the test inputs held as in the
# functional mode.
extract $results/eco_before.spef
read_parasitics $results/eco_before.spef
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
read_parasitics $results/eco_before.spef
report_stage eco_before

set hold_margin  $::env(ECO_HOLD_MARGIN)
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_before  [worst_slack -min]
set setup_before [worst_slack -max]
set slew_before  [sta::max_slew_violation_count]
utl::info FLW 960 [format "routed database: setup %.1f ps, hold %.1f ps, %d pins over their slew limit" \
  $setup_before $hold_before $slew_before]

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

# Only a violation, or hold under the margin, starts a round. Without
# one, the database goes out as it came in, so that later steps read the
# same files either way.
set changed 0
if {$hold_before < $hold_margin || $setup_before < 0 || $slew_before > 0} {
  set changed 1

  # masters and places before the repair
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  # The gaps are filled again afterwards with the masters found here.
  set fill_masters {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} {
      lappend fill_masters [[$inst getMaster] getName]
    }
  }
  set fill_masters [lsort -unique $fill_masters]
  remove_fillers

  # The database keeps no global routes. A fresh one gives the guides, and
  # the detailed wires of untouched nets stay as they are.
  if {![grt::have_routes]} {
    global_route
  }
  global_route -start_incremental

  # A clock gate sits early in the tree, so an enable from an input port
  # has little time. A gate whose enable is short of the margin takes the
  # low-Vt flavour of its size, whose setup time at the slow corner is
  # about 15 ps shorter, on the same footprint and pins.
  set gates 0
  foreach end [sta::find_timing_paths -path_delay max -sort_by_slack -group_path_count 1000 \
                 -endpoint_path_count 1 -slack_max $::env(ECO_GATE_MARGIN)] {
    set pin_name [get_full_name [$end pin]]
    set inst [$block findInst [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]]
    if {$inst eq "NULL" || ![regexp {^(ICG.*_ASAP7_75t_)R$} [[$inst getMaster] getName] -> stem]} {
      continue
    }
    set low [[ord::get_db] findMaster ${stem}L]
    if {$low eq "NULL"} {
      utl::error FLW 965 "no low-Vt master for [$inst getName]"
    }
    $inst swapMaster $low
    incr gates
  }
  utl::info FLW 966 "$gates clock gates take the low-Vt flavour"

  # Extracted wires can take a net over a slew limit that the estimates of
  # the flow met, such as an inverter that drives two RAM pins apart.
  if {$slew_before > 0} {
    repair_design -slew_margin $::env(ECO_SLEW_MARGIN)
  }

  # Ends that already meet the margin get no padding, and no cell of the
  # tree or of met paths moves.
  if {$setup_before < 0} {
    repair_timing -setup -setup_margin $setup_margin -hold_margin $hold_margin -skip_cell_moves -verbose
  }
  repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin -hold_missed_only \
    -skip_cell_moves -verbose

  # The hold repair can leave endpoints short of its margin (RSZ-0064).
  # Each left gets delay buffers on the branch of its path that has the
  # most setup slack, one at a time, while that slack lasts.
  set count 0
  for {set round 0} {$round < $::env(ECO_DELAY_ROUNDS)} {incr round} {
    set ends [sta::find_timing_paths -path_delay min -sort_by_slack -group_path_count 1000 \
                -endpoint_path_count 1 -slack_max $hold_margin]
    if {[llength $ends] == 0} {
      break
    }
    set inserted 0
    foreach end $ends {
      set best NULL
      set best_setup 0
      foreach pin [[$end path] pins] {
        if {[$pin is_top_level_port] || [sta::pin_direction $pin] ne "input"} {
          continue
        }
        set setup [get_property $pin slack_max]
        if {$setup > $best_setup} {
          set best       $pin
          set best_setup $setup
        }
      }
      if {$best eq "NULL" || $best_setup < $::env(ECO_DELAY_SETUP)} {
        utl::warn FLW 961 "no branch with setup slack to delay for [get_full_name [$end pin]]"
        continue
      }
      insert_buffer -buffer_cell $::env(ECO_DELAY_CELL) -load_pins [list $best] \
        -buffer_name eco_hold_$count -net_name eco_hold_net_$count
      incr count
      incr inserted
    }
    if {$inserted == 0} {
      break
    }
  }
  utl::info FLW 962 "$count delay buffers after the hold repair"

  # Only new and changed cells move in legalization.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # New, resized and moved cells take new wires on every net they touch.
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  utl::info FLW 963 "[dict size $touched] nets routed again"

  global_route -end_incremental
  detailed_route -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) -verbose 1

  # A database read from DEF has lost the supply rules of the grid step.
  filler_placement $fill_masters
  if {[llength [$block getGlobalConnects]] == 0} {
    add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
  }
  global_connect
  check_placement -verbose
}

# ----------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------

# Fill, decap and tap cells stay out of the netlist, as in the flow's.
proc physical_masters {} {
  set names {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signals 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          incr signals
        }
      }
      if {$signals == 0 || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
        lappend names [$master getName]
      }
    }
  }
  return $names
}

# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog -remove_cells [physical_masters] $results/6_final.v

extract $results/6_final.spef
if {$changed} {
  read_parasitics $results/6_final.spef
  report_stage eco_after
} else {
  file copy -force $results/eco_before.rpt $results/eco_after.rpt
}
utl::info FLW 964 [format "after the repair: setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]
