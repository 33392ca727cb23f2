# ----------------------------------------------------------------------
# scan_order.tcl : scan chains ordered by leaf clock net
# ----------------------------------------------------------------------

set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Netlist walks
# ----------------------------------------------------------------------

proc order_driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The clock input of a tree cell: a buffer's or inverter's one input, or
# a clock gate's CLK.
proc order_clock_input {inst} {
  set master [$inst getMaster]
  if {[$master findMTerm GCLK] ne "NULL"} {
    return [$inst findITerm CLK]
  }
  if {![regexp {^(BUF|INV|HB|CKINV)} [$master getName]]} {
    return NULL
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc order_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc order_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# ----------------------------------------------------------------------
# Chains as stitched
# ----------------------------------------------------------------------

# Chain membership and ports come from the stitch at global placement:
# each scan input's port buffer, each scan output's buffer, and the flops
# found by following SI from the scan input.
proc order_port_buffer_output {bterm} {
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^BUF} [[$inst getMaster] getName]]} {
      return [[$inst getFirstOutput] getNet]
    }
  }
  utl::error FLW 960 "[$bterm getName] has no port buffer"
}

# Placement's repairs may have put buffers or inverter pairs between a
# flop and the next scan input, so the search passes both and counts the
# inversions.
proc order_scan_loads {net} {
  set flops {}
  set pending [list [list $net 0]]
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] current inverted
    set pending [lrange $pending 1 end]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        if {$inverted} {
          utl::error FLW 968 "[$inst getName] takes its scan input through an odd number of inverters"
        }
        lappend flops $inst
      } elseif {[regexp {^BUF} $master]} {
        lappend pending [list [[$inst getFirstOutput] getNet] $inverted]
      } elseif {[regexp {^INV} $master]} {
        lappend pending [list [[$inst getFirstOutput] getNet] [expr {!$inverted}]]
      }
    }
  }
  return $flops
}

set chain_flops [dict create]
for {set chain 0} {$chain < 16} {incr chain} {
  set net   [order_port_buffer_output [$block findBTerm scan_in\[$chain\]]]
  set flops {}
  while {1} {
    set next [order_scan_loads $net]
    if {[llength $next] == 0} {
      break
    }
    if {[llength $next] > 1} {
      utl::error FLW 961 "chain $chain forks after [llength $flops] flops"
    }
    lappend flops [lindex $next 0]
    set net [[[lindex $next 0] findITerm QN] getNet]
  }
  dict set chain_flops $chain $flops
}

set scan_count 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_count
  }
}
set chained [tcl::mathop::+ {*}[lmap {chain flops} $chain_flops {llength $flops}]]
if {$chained != $scan_count} {
  utl::error FLW 962 "$chained flops on the stitched chains, $scan_count scan flops in the block"
}

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

# Each tree net knows its parent net, its child nets and the scan flops
# on it, and each subtree the count and centre of its flops.
# Hooks run inside a procedure, so the procedures below share these by
# global names.
set ::order_parent   [dict create]
set ::order_children [dict create]
set ::order_leaves   [dict create]
set ::order_weight   [dict create]

proc order_register_net {net} {
  upvar #0 order_parent parent order_children children
  set name [$net getName]
  while {![dict exists $parent $name]} {
    set up NULL
    set driver [order_driver_of $net]
    if {$driver ne "NULL"} {
      set input [order_clock_input [$driver getInst]]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set up [$input getNet]
      }
    }
    if {$up eq "NULL"} {
      dict set parent $name ""
      break
    }
    dict set parent $name [$up getName]
    dict lappend children [$up getName] $name
    set net  $up
    set name [$up getName]
  }
}

proc order_add_weight {name place} {
  upvar #0 order_parent parent order_weight weight
  while {$name ne ""} {
    if {[dict exists $weight $name]} {
      lassign [dict get $weight $name] count x y
    } else {
      lassign {0 0.0 0.0} count x y
    }
    dict set weight $name [list [expr {$count + 1}] [expr {$x + [lindex $place 0]}] [expr {$y + [lindex $place 1]}]]
    set name [dict get $parent $name]
  }
}

set roots [dict create]
foreach {chain flops} $chain_flops {
  set domain [expr {$chain == 15 ? "ring" : "core"}]
  foreach inst $flops {
    set net [[$inst findITerm CLK] getNet]
    order_register_net $net
    dict lappend ::order_leaves [$net getName] $inst
    order_add_weight [$net getName] [order_centre $inst]
    set root [$net getName]
    while {[dict get $::order_parent $root] ne ""} {
      set root [dict get $::order_parent $root]
    }
    dict set roots $domain $root 1
  }
}

foreach domain {core ring} {
  if {[dict size [dict get $roots $domain]] != 1} {
    utl::error FLW 963 "the $domain chains hang on [dict size [dict get $roots $domain]] clock roots"
  }
}

# ----------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------

# Depth first through the tree, so that the flops of one leaf net follow
# one another and the next leaf is a sibling or a near cousin. At each
# net the branches are taken nearest first from where the order stands,
# and the flops of a leaf by nearest neighbour, so that the chain wire
# stays short.
proc order_centroid {name} {
  upvar #0 order_weight weight
  lassign [dict get $weight $name] count x y
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc order_leaf {flops cursor} {
  set order {}
  set left  $flops
  while {[llength $left] > 0} {
    set best 0
    set best_distance inf
    for {set index 0} {$index < [llength $left]} {incr index} {
      set distance [order_distance [order_centre [lindex $left $index]] $cursor]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    set inst   [lindex $left $best]
    set left   [lreplace $left $best $best]
    set cursor [order_centre $inst]
    lappend order $inst
  }
  return [list $order $cursor]
}

proc order_tree {name cursor} {
  upvar #0 order_children children order_leaves leaf order_weight weight
  set items {}
  if {[dict exists $leaf $name]} {
    lappend items [list flops $name]
  }
  if {[dict exists $children $name]} {
    foreach child [lsort -unique [dict get $children $name]] {
      if {[dict exists $weight $child]} {
        lappend items [list net $child]
      }
    }
  }

  set order {}
  while {[llength $items] > 0} {
    set best 0
    set best_distance inf
    for {set index 0} {$index < [llength $items]} {incr index} {
      lassign [lindex $items $index] kind item
      if {$kind eq "flops"} {
        set distance [tcl::mathfunc::min {*}[lmap inst [dict get $leaf $item] {order_distance [order_centre $inst] $cursor}]]
      } else {
        set distance [order_distance [order_centroid $item] $cursor]
      }
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    lassign [lindex $items $best] kind item
    set items [lreplace $items $best $best]
    if {$kind eq "flops"} {
      lassign [order_leaf [dict get $leaf $item] $cursor] part cursor
    } else {
      lassign [order_tree $item $cursor] part cursor
    }
    set order [concat $order $part]
  }
  return [list $order $cursor]
}

# Both orders start at the north edge, where the scan ports are.
set die   [$block getDieArea]
set north [list [expr {([$die xMin] + [$die xMax]) / 2}] [$die yMax]]

lassign [order_tree [lindex [dict keys [dict get $roots core]] 0] $north] core_order
lassign [order_tree [lindex [dict keys [dict get $roots ring]] 0] $north] ring_order

if {[llength $core_order] != $chained - [llength [dict get $chain_flops 15]]} {
  utl::error FLW 964 "the core order holds [llength $core_order] flops"
}

# ----------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------

# The core order is cut into 15 chains of equal count. Their centres
# from west to east take the core scan ports in the same order.
proc order_clear_end {order} {
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    set inst [lindex $order $index]
    if {![string match *sync*stage1* [string map {\\ ""} [$inst getName]]]} {
      return [concat [lreplace $order $index $index] [list $inst]]
    }
  }
  utl::error FLW 965 "a chain holds only synchronizer first stages"
}

set count  [llength $core_order]
set pieces {}
for {set piece 0} {$piece < 15} {incr piece} {
  set part [lrange $core_order [expr {$piece * $count / 15}] [expr {($piece + 1) * $count / 15 - 1}]]
  set x [expr {[tcl::mathop::+ {*}[lmap inst $part {lindex [order_centre $inst] 0}]] / double([llength $part])}]
  lappend pieces [list $x $part]
}
set pieces [lsort -real -index 0 $pieces]

set core_ports {}
for {set chain 0} {$chain < 15} {incr chain} {
  set bpin [lindex [[$block findBTerm scan_in\[$chain\]] getBPins] 0]
  lappend core_ports [list $chain [[$bpin getBBox] xMin]]
}
set core_ports [lsort -integer -index 1 $core_ports]

# A cut leaves a chain's ends wherever the order stood, up to 240 um from
# its ports, and the functional timing of those port paths then pulled
# the tree apart in repair. The leaf group nearest the scan input moves to
# the front of the chain and the one nearest the scan output to its end,
# which keeps every group whole and the number of crossings.
proc order_pin_place {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc order_groups {order} {
  set groups {}
  set group  {}
  set clock  ""
  foreach inst $order {
    set net [[[$inst findITerm CLK] getNet] getName]
    if {$net ne $clock && [llength $group] > 0} {
      lappend groups $group
      set group {}
    }
    lappend group $inst
    set clock $net
  }
  lappend groups $group
  return $groups
}

proc order_nearest_group {groups place} {
  set best 0
  set best_distance inf
  for {set index 0} {$index < [llength $groups]} {incr index} {
    foreach inst [lindex $groups $index] {
      set distance [order_distance [order_centre $inst] $place]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
  }
  return $best
}

proc order_ends {order chain} {
  set groups [order_groups $order]
  if {[llength $groups] < 3} {
    return $order
  }
  set out_place [order_pin_place scan_out\[$chain\]]
  set in_place  [order_pin_place scan_in\[$chain\]]

  set last   [order_nearest_group $groups $out_place]
  set tail   [lindex $groups $last]
  set groups [lreplace $groups $last $last]
  set first  [order_nearest_group $groups $in_place]
  set head   [lindex $groups $first]
  set groups [lreplace $groups $first $first]

  set head [lindex [order_leaf $head $in_place] 0]
  set tail [lreverse [lindex [order_leaf $tail $out_place] 0]]
  return [concat $head {*}$groups $tail]
}

set new_chains [dict create]
for {set piece 0} {$piece < 15} {incr piece} {
  set chain [lindex [lindex $core_ports $piece] 0]
  dict set new_chains $chain [order_clear_end [order_ends [lindex [lindex $pieces $piece] 1] $chain]]
}
dict set new_chains 15 [order_clear_end [order_ends $ring_order 15]]

# ----------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------

# Every scan input leaves its old net, and the nets that fed only scan
# inputs lose the buffers that placement gave them.
set old_nets {}
foreach {chain flops} $chain_flops {
  foreach inst $flops {
    set iterm [$inst findITerm SI]
    lappend old_nets [$iterm getNet]
    $iterm disconnect
  }
}

set out_buffers {}
for {set chain 0} {$chain < 16} {incr chain} {
  set port_net [[$block findBTerm scan_out\[$chain\]] getNet]
  set driver   [order_driver_of $port_net]
  if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    utl::error FLW 966 "scan_out\[$chain\] has no output buffer"
  }
  set input [order_clock_input [$driver getInst]]
  lappend old_nets [$input getNet]
  $input disconnect
  dict set out_buffers $chain $input
}

# SDFH has only QN, so every flop passes its inverted state on. The order
# report gives each flop's place for the test program, with the number of
# inversions from the scan input to its state.
set report   [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report [format "%-6s %-9s %7s %9s  %s" chain clock flops crossings "first / last"]
set order_report [open $::env(REPORTS_DIR)/scan_order.rpt w]
puts $order_report [format "%-6s %-9s %-9s %s  %s" chain position inverted "flop" "leaf clock net"]
set crossings 0
set farthest  0
dict for {chain order} $new_chains {
  set farthest [expr {max($farthest, \
    [order_distance [order_centre [lindex $order 0]] [order_pin_place scan_in\[$chain\]]], \
    [order_distance [order_centre [lindex $order end]] [order_pin_place scan_out\[$chain\]]])}]
  set previous [order_port_buffer_output [$block findBTerm scan_in\[$chain\]]]
  set previous_clock ""
  set chain_crossings 0
  set position 0
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    set clock [[[$inst findITerm CLK] getNet] getName]
    puts $order_report [format "%-6d %-9d %-9d %s  %s" $chain $position [expr {$position % 2}] \
      [string map {\\ ""} [$inst getName]] [string map {\\ ""} $clock]]
    incr position
    if {$previous_clock ne "" && $clock ne $previous_clock} {
      incr chain_crossings
    }
    set previous_clock $clock
  }
  [dict get $out_buffers $chain] connect $previous
  incr crossings $chain_crossings

  set clock [expr {$chain == 15 ? "ring_clk" : "clk"}]
  puts $report [format "%-6d %-9s %7d %9d  %s / %s" $chain $clock [llength $order] $chain_crossings \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
}
close $report
close $order_report

# Buffers and inverters left with no load go, back to the first cell
# that still drives something.
set removed 0
foreach net $old_nets {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 0} {
      break
    }
    set driver [order_driver_of $net]
    if {$driver eq "NULL"} {
      odb::dbNet_destroy $net
      break
    }
    set inst  [$driver getInst]
    set input [order_clock_input $inst]
    if {$input eq "NULL" || [[$inst getMaster] findMTerm GCLK] ne "NULL"} {
      break
    }
    set next [$input getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set net $next
  }
}

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
utl::info FLW 967 [format "scan chains ordered by leaf clock net: %d leaf nets, %d leaf crossings, ends within %.1f um of their ports, %d scan buffers removed" \
  [dict size $::order_leaves] $crossings [expr {double($farthest) / $dbu}] $removed]
