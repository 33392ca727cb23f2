# ----------------------------------------------------------------------
# scan_stitch.tcl : scan chains stitched by location
# ----------------------------------------------------------------------

set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return NULL
}

# The one signal input of a buffer, an inverter or a clock gate's clock.
proc passing_input {inst} {
  set master [$inst getMaster]
  if {[$master findMTerm GCLK] ne "NULL"} {
    return [$inst findITerm CLK]
  }
  set inputs {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      lappend inputs [$mterm getName]
    }
  }
  if {[llength $inputs] == 1 && [regexp {^(BUF|INV|HB|CKINV)} [$master getName]]} {
    return [$inst findITerm [lindex $inputs 0]]
  }
  return NULL
}

# Follows a net back through buffers, inverters and clock gates to a
# port or to the cell that drives it.
proc source_of {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return {none {}}
    }
    set input [passing_input [$driver getInst]]
    if {$input eq "NULL"} {
      return [list cell [$driver getInst]]
    }
    set net [$input getNet]
  }
  return {none {}}
}

# ----------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------

set domains        [dict create]
set domain_of_net  [dict create]
set first_stages   [dict create]
set async_inputs   {rst_n ring_rst_n}

foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {![dict exists $domain_of_net $clock_net]} {
    lassign [source_of $clock_net] kind name
    dict set domain_of_net $clock_net [expr {$kind eq "port" ? $name : ""}]
  }
  set domain [dict get $domain_of_net $clock_net]
  if {$domain ni {clk ring_clk}} {
    utl::error FLW 930 "scan flop [$inst getName] has no clock from clk or ring_clk"
  }
  dict lappend domains $domain $inst
}

# A chain that ends on the first flop of a synchronizer would carry an
# unsynchronized value to its scan output. First stages are known by name
# or by a data input that comes from an asynchronous input or from the
# other clock.
foreach domain [dict keys $domains] {
  foreach inst [dict get $domains $domain] {
    set name [string map {\\ ""} [$inst getName]]
    if {[string match *sync*stage1* $name]} {
      dict set first_stages $inst 1
      continue
    }
    set data_net [[$inst findITerm D] getNet]
    if {$data_net eq "NULL"} {
      continue
    }
    lassign [source_of $data_net] kind source
    if {$kind eq "port" && $source in $async_inputs} {
      dict set first_stages $inst 1
    } elseif {$kind eq "cell" && [$source findITerm CLK] ne "NULL" && [$source findITerm D] ne "NULL"} {
      set source_clock [[$source findITerm CLK] getNet]
      if {[dict exists $domain_of_net $source_clock] && [dict get $domain_of_net $source_clock] ne $domain} {
        dict set first_stages $inst 1
      }
    }
  }
}

foreach domain {clk ring_clk} {
  if {![dict exists $domains $domain]} {
    utl::error FLW 936 "no scan flops on $domain"
  }
}

utl::info FLW 931 "scan flops: [llength [dict get $domains clk]] on clk, [llength [dict get $domains ring_clk]] on ring_clk, [dict size $first_stages] synchronizer first stages"

# ----------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A chain runs down the west half of its strip and back up the east half,
# so that both of its ports sit on the north edge.
proc serpentine {insts} {
  set points {}
  foreach inst $insts {
    lappend points [concat $inst [centre $inst]]
  }
  set points [lsort -integer -index 1 $points]
  set half   [expr {[llength $points] / 2}]
  set down   [lsort -integer -decreasing -index 2 [lrange $points 0 [expr {$half - 1}]]]
  set up     [lsort -integer -increasing -index 2 [lrange $points $half end]]
  set order  {}
  foreach point [concat $down $up] {
    lappend order [lindex $point 0]
  }
  return $order
}

# The last flop must not be a synchronizer's first stage: the nearest
# other flop before it takes the end.
proc clear_end {order first_stages} {
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    if {![dict exists $first_stages [lindex $order $index]]} {
      set last [lindex $order $index]
      return [concat [lreplace $order $index $index] [list $last]]
    }
  }
  utl::error FLW 932 "a chain holds only synchronizer first stages"
}

# Core flops fall into 15 strips of equal count from west to east. The
# strips take the core chains in the order of their ports along the edge.
set core_ports {}
for {set chain 0} {$chain < 15} {incr chain} {
  set bpin [lindex [[$block findBTerm scan_in\[$chain\]] getBPins] 0]
  lappend core_ports [list $chain [[$bpin getBBox] xMin]]
}
set core_ports [lsort -integer -index 1 $core_ports]

set core_flops {}
foreach inst [dict get $domains clk] {
  lappend core_flops [list $inst [lindex [centre $inst] 0]]
}
set core_flops [lsort -integer -index 1 $core_flops]

set chains [dict create]
set count  [llength $core_flops]
for {set strip 0} {$strip < 15} {incr strip} {
  set first [expr {$strip * $count / 15}]
  set last  [expr {($strip + 1) * $count / 15 - 1}]
  set insts {}
  foreach pair [lrange $core_flops $first $last] {
    lappend insts [lindex $pair 0]
  }
  set chain [lindex [lindex $core_ports $strip] 0]
  dict set chains $chain [clear_end [serpentine $insts] $first_stages]
}

# The ring chain takes scan port 15, which the constraints time on ring_clk.
dict set chains 15 [clear_end [serpentine [dict get $domains ring_clk]] $first_stages]

# ----------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------

proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc port_buffer {name location} {
  set block  [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] $name]
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc pin_location {bterm} {
  set core [[ord::get_db_block] getCoreArea]
  set box  [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {max([$core xMin], min([$core xMax] - 1000, [$box xMin]))}]
  set y [expr {max([$core yMin], min([$core yMax] - 1000, [$box yMin]))}]
  return [list $x $y]
}

# Removes the cells that drove a net which nothing reads any more, such
# as the tie cells and buffers that held the scan outputs low.
proc prune {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver [driver_of $net]
    if {[llength [$net getITerms]] > ($driver eq "NULL" ? 0 : 1)} {
      return
    }
    if {$driver eq "NULL"} {
      odb::dbNet_destroy $net
      return
    }
    set inst  [$driver getInst]
    set input [passing_input $inst]
    set next  [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    if {$input eq "NULL" && ![string match TIE* [[$inst getMaster] getName]]} {
      return
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
  }
}

# Every scan input and output gets a port buffer, which the flow's port
# buffering left out while the ports had no loads.
proc scan_input_net {bterm} {
  set block [ord::get_db_block]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$bterm getName]]
    $bterm connect $net
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
    return [[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  if {[llength $loads] > 0} {
    utl::error FLW 933 "[$bterm getName] already has loads"
  }
  set name   [string map {\[ _ \] ""} [$bterm getName]]
  set buffer [port_buffer ${name}_buffer [pin_location $bterm]]
  set inner  [odb::dbNet_create $block ${name}_inner]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $inner
  return $inner
}

# Buffer removal can leave all tied scan outputs on one net, so each
# output gets a net and a buffer of its own.
proc drive_scan_output {bterm source} {
  set block [ord::get_db_block]
  set name  [string map {\[ _ \] ""} [$bterm getName]]
  set old   [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    prune $old
  }
  set net [odb::dbNet_create $block ${name}_port]
  $bterm connect $net

  set buffer [port_buffer ${name}_buffer [pin_location $bterm]]
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
}

# ----------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------

# SDFH has only QN, so every flop passes its inverted state on.
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report [format "%-6s %-9s %7s  %s" chain clock flops "first / last"]

dict for {chain order} $chains {
  set previous [scan_input_net [$block findBTerm scan_in\[$chain\]]]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      set name [string map {\\ "" \[ _ \] _ . _} [$inst getName]]
      $output connect [odb::dbNet_create $block ${name}_scan]
    }
    set previous [$output getNet]
  }
  drive_scan_output [$block findBTerm scan_out\[$chain\]] $previous

  set clock [expr {$chain == 15 ? "ring_clk" : "clk"}]
  puts $report [format "%-6d %-9s %7d  %s / %s" $chain $clock [llength $order] \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
}
close $report

utl::info FLW 935 "16 scan chains stitched, lengths in scan_chains.rpt"
