# ----------------------------------------------------------------------
# post_cts.tcl : macro clocks, constraints on the tree, repair
# ----------------------------------------------------------------------

source $::env(FLOW_ROOT)/flow/stage_report.tcl

set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Register tree
# ----------------------------------------------------------------------

# The nets below a former clock net through buffers of the tree, and the
# register clock pins on them. A clock gate or an inverter ends the search,
# so every net found has the root's own phase.
proc clock_tree_of {root} {
  set nets      {}
  set registers {}
  set pending   [list $root]
  set seen      [dict create]
  while {[llength $pending] > 0} {
    set net     [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    lappend nets $net

    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      }
      if {[regexp {^BUF} [$master getName]]} {
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$inst findITerm GCLK] eq "NULL"} {
        lappend registers $iterm
      }
    }
  }
  return [list $nets $registers]
}

proc sta_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Late clock arrival of a pin at the slow corner, which bounds all others.
proc late_arrival {iterm} {
  return [get_property [sta_pin $iterm] arrival_max_rise]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc place_of {object} {
  set box [$object getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# ----------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------

# The RAM clock pins lie at the far end of their pin channels, away from
# every register, and each loads 25 fF. Hung on a leaf they took a slew of
# 770 ps, and behind one buffer for each pair they came 70 to 160 ps late.
# Each macro now gets a clock buffer beside its pins, fed through a tap
# buffer that stands at the driver of a tree net, so that the long wire
# loads the tap and not the tree. The tree net is chosen by trial, among
# those whose drivers stand within reach_um, for the late arrival nearest
# the mean of the registers. Fed straight from the tree net, the wire made
# a whole branch of registers 50 ps late. Within 150 um and 16 trials
# the nearest feed of one RAM came 82 ps after the mean, so the search
# reaches further.
set reach_um   250.0
set trials     32
set dbu        [[ord::get_db_tech] getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
set tap_master    [[ord::get_db] findMaster BUFx8_ASAP7_75t_R]
estimate_parasitics -placement

proc new_buffer {master name net place} {
  set block  [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation [expr {int([lindex $place 0])}] [expr {int([lindex $place 1])}]
  $buffer setPlacementStatus PLACED
  foreach iterm [$buffer getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  return $buffer
}

proc input_of {buffer} {
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

set macro_pins [dict create]
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name root_name
  dict lappend macro_pins [list $inst_name $root_name] $pin_name
}

set trees [dict create]
set count 0
dict for {key pin_names} $macro_pins {
  lassign $key inst_name root_name
  set inst [$block findInst $inst_name]
  set root [$block findNet $root_name]
  if {$root eq "NULL"} {
    utl::error FLW 932 "clock net $root_name of $inst_name is gone after the tree"
  }
  if {![dict exists $trees $root_name]} {
    lassign [clock_tree_of $root] nets registers
    if {[llength $registers] == 0} {
      utl::error FLW 933 "no register below $root_name for $inst_name"
    }
    set times [lmap iterm $registers {late_arrival $iterm}]
    set mean  [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    dict set trees $root_name [list $nets $mean]
    utl::info FLW 938 [format "%s: %d registers, mean late arrival %.1f ps" $root_name [llength $registers] $mean]
  }
  lassign [dict get $trees $root_name] nets mean

  # macro buffer beside the pins, tap buffer at the feed's driver
  set iterms   [lmap name $pin_names {$inst findITerm $name}]
  set place    [place_of [lindex $iterms 0]]
  set net      [odb::dbNet_create $block "clknet_macro_$count"]
  set tap_net  [odb::dbNet_create $block "clknet_macro_${count}_tap"]
  $net setSigType CLOCK
  $tap_net setSigType CLOCK
  set buffer   [new_buffer $buffer_master "clkbuf_macro_$count" $net $place]
  set tap      [new_buffer $tap_master "clkbuf_macro_${count}_tap" $tap_net $place]
  [input_of $buffer] connect $tap_net
  foreach iterm $iterms {
    $iterm connect $net
  }

  # Each trial sees the delay from a feed's driver to the macro pin, and
  # the next one takes the untried feed whose driver switches that much
  # before the mean.
  set candidates [dict create]
  foreach feed $nets {
    set driver [driver_of $feed]
    if {$driver ne "NULL" && [distance [place_of $driver] $place] <= $reach_um * $dbu} {
      dict set candidates $feed [list [late_arrival $driver] [place_of $driver]]
    }
  }
  if {[dict size $candidates] == 0} {
    utl::error FLW 936 "no tree net below $root_name within $reach_um um of $inst_name"
  }

  # first aim: a tap, a wire and a buffer after the driver
  set aim       [expr {$mean - 80.0}]
  set best_feed NULL
  set best_miss 0
  for {set trial 0} {$trial < $trials && [dict size $candidates] > 0} {incr trial} {
    set feed NULL
    dict for {name value} $candidates {
      set time [lindex $value 0]
      if {$feed eq "NULL" || abs($time - $aim) < abs($feed_time - $aim)} {
        set feed       $name
        set feed_time  $time
        set feed_place [lindex $value 1]
      }
    }
    dict unset candidates $feed
    [input_of $tap] connect $feed
    $tap setLocation [expr {int([lindex $feed_place 0])}] [expr {int([lindex $feed_place 1])}]
    estimate_parasitics -placement
    set miss [expr {[late_arrival [lindex $iterms 0]] - $mean}]
    if {$best_feed eq "NULL" || abs($miss) < abs($best_miss)} {
      set best_feed  $feed
      set best_miss  $miss
      set best_place $feed_place
    }
    if {abs($miss) < 3.0} {
      break
    }
    set aim [expr {$feed_time - $miss}]
  }
  [input_of $tap] connect $best_feed
  $tap setLocation [expr {int([lindex $best_place 0])}] [expr {int([lindex $best_place 1])}]
  $buffer setDoNotTouch 1
  $tap setDoNotTouch 1
  utl::info FLW 937 [format "%s %s on clkbuf_macro_%d, tapped from %s, %+.1f ps from the mean" \
    $inst_name $pin_names $count [$best_feed getName] $best_miss]
  incr count
}

utl::info FLW 935 "[llength $::macro_clock_pins] macro clock pins joined the register tree through $count buffers and taps"

# ----------------------------------------------------------------------
# Root buffers at the clock pins
# ----------------------------------------------------------------------

# The tree builder puts each root buffer at the middle of its sinks, 110 um
# from the clock pin on the north edge. A timing model can hold that wire
# only as one lumped load on its clock pin, which made the driver slower
# there than in the extracted block and every clk input 3 to 4 ps
# optimistic in the model. Each root now stands below its pin, in the
# rows between the RAM pairs, and the tree below it is unchanged.
foreach clock_port {clk ring_clk} {
  set bterm [$block findBTerm $clock_port]
  set net   [$bterm getNet]
  foreach iterm [$net getITerms] {
    set root [$iterm getInst]
    if {![regexp {^BUF} [[$root getMaster] getName]]} {
      continue
    }
    set pin_place [place_of $bterm]
    set width     [[$root getMaster] getWidth]
    set height    [[$root getMaster] getHeight]
    set core      [$block getCoreArea]
    $root setLocation [expr {[lindex $pin_place 0] - $width / 2}] [expr {[$core yMax] - 2 * $height}]
    utl::info FLW 939 [format "%s moved to %.2f um from pin %s" [$root getName] \
      [expr {[distance [place_of $root] $pin_place] / double($dbu)}] $clock_port]
  }
}

# ----------------------------------------------------------------------
# Input buffers at their pins
# ----------------------------------------------------------------------

# The placer puts an input's port buffer beside its loads, up to 70 um
# from the pin on the west edge. A timing model holds that wire only as a
# lumped pin load, which made the driver slower there than in the
# extracted block and such inputs 3 to 4 ps optimistic in hold in the
# model. Each port buffer more than 10 um from its pin now stands just
# inside the core edge beside the pin, and drives the wire itself.
set core  [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] != 1} {
    continue
  }
  set buffer [[lindex $loads 0] getInst]
  if {![regexp {^BUF} [[$buffer getMaster] getName]] || [$buffer isFixed]} {
    continue
  }
  set pin_place [place_of $bterm]
  if {[distance [place_of $buffer] $pin_place] < 10 * $dbu} {
    continue
  }
  set width  [[$buffer getMaster] getWidth]
  set height [[$buffer getMaster] getHeight]
  set x [expr {min(max([lindex $pin_place 0] - $width / 2, [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max([lindex $pin_place 1] - $height / 2, [$core yMin]), [$core yMax] - $height)}]
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  incr moved
}
utl::info FLW 941 "$moved input port buffers moved beside their pins"

global_connect
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------
# Scan chains by leaf clock net
# ----------------------------------------------------------------------

# Stitched by location before the tree existed, most shift paths ran from
# one leaf net to another, and 5% OCV on the unshared part of the tree
# then called for hold buffers on them. The chains are ordered again now
# that the leaves are known, ahead of every hold repair, and the new scan
# nets are buffered before the repairs read their slews.
source $::env(FLOW_ROOT)/flow/scan_order.tcl
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------
# Constraints behind the tree
# ----------------------------------------------------------------------

# Port budgets count from the mean clock arrival at the registers, which
# the constraints measure once the tree is built and the flag is set.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# The test inputs stay free from here on, so that the repairs see the
# slews of their trees and the hold of the shift paths. Held at 0, the
# test_mode tree reached 380 ps of slew at the clock gates in sign-off.
# Sign-off holds them by case analysis in each mode.
unset_case_analysis [get_ports {scan_en test_mode}]

report_stage 4_cts_before_repair

# ----------------------------------------------------------------------
# Port buffers and repair
# ----------------------------------------------------------------------

source $::env(FLOW_ROOT)/flow/port_buffers.tcl
buffer_inputs
estimate_parasitics -placement

# The completion input paths take hold buffers here against placement
# estimates, which read their hold 15 to 25 ps tighter than the extracted
# layout, and four of them on one path cost 144 ps at SS. The repair keeps
# 15 ps of setup in hand, so that hold stops short of it and global route
# repairs the rest on better wires. Ends that already meet the hold margin
# get no further padding.
set ::env(SETUP_SLACK_MARGIN) 15

# The tree's cells stay where the tree step put them from here on. The
# repair's cell moves took the first buffer below the gate of crossbar
# column 2 away from it, and the gate's weaker drive then made that
# branch's 128 registers 47 ps late.
foreach inst [$block getInsts] {
  set output [$inst getFirstOutput]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
    continue
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

repair_timing_helper -hold_missed_only
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_stage 4_cts_after_repair
