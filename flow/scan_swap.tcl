# ----------------------------------------------------------------------
# scan_swap.tcl : replace flops by scan flops
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]

# Synthesis maps registers to QN flops only, whose twins keep the pins.
set scan_twins {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
}

# ----------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------

set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} {
  utl::error FLW 920 "the design has no scan_en port"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $enable_port connect $enable_net
}

# ----------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------

set swapped   0
set unscanned {}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm CLK] eq "NULL" || [$master findMTerm D] eq "NULL"} {
    continue
  }
  if {![regexp {^([A-Z]+x[0-9]+)_ASAP7_75t_([A-Z]+)$} [$master getName] -> kind flavour]} {
    lappend unscanned [$inst getName]
    continue
  }
  if {[string match SDF* $kind]} {
    continue
  }
  if {![dict exists $scan_twins $kind]} {
    lappend unscanned [$inst getName]
    continue
  }
  set twin [dict get $scan_twins $kind]
  set twin_master [$db findMaster ${twin}_ASAP7_75t_${flavour}]
  if {$twin_master eq "NULL"} {
    utl::error FLW 921 "no ${twin}_ASAP7_75t_${flavour} for [$inst getName]"
  }

  set name     [$inst getName]
  set group    [$inst getGroup]
  set data     [[$inst findITerm D] getNet]
  set clock    [[$inst findITerm CLK] getNet]
  set result   [[$inst findITerm QN] getNet]

  # The scan flop takes the old name, which the constraints may match.
  $inst rename ${name}_unscanned
  set scan [odb::dbInst_create $block $twin_master $name]
  odb::dbInst_destroy $inst

  [$scan findITerm D]   connect $data
  [$scan findITerm CLK] connect $clock
  [$scan findITerm SE]  connect $enable_net
  if {$group ne "NULL"} {
    $group addInst $scan
  }

  if {$result ne "NULL"} {
    [$scan findITerm QN] connect $result
  }
  incr swapped
}

utl::info FLW 922 "$swapped flops swapped to scan flops"

# Flops without a scan twin (latches, falling-edge flops) would leave the
# chains short of full scan, so the check of the placed design fails on them.
if {[llength $unscanned] > 0} {
  utl::warn FLW 923 "[llength $unscanned] flops have no scan twin, such as [lrange $unscanned 0 4]"
}

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------

# Exceptions that named pins of the old flops went with them, so the
# constraints are read again onto the scan flops, which kept the names.
read_sdc $::env(FLOW_SDC)
