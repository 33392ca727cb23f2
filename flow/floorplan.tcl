# ----------------------------------------------------------------------
# floorplan.tcl : outline, RAM rows and regfile block
# ----------------------------------------------------------------------

set block [ord::get_db_block]

proc um {value} {
  return [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc snap_near {value step} {
  return [expr {round($value / $step) * $step}]
}

# Flattened names may carry escapes and either separator, so the index is
# read from the bare name.
proc generate_index {inst loop} {
  set name [string map {\\ ""} [$inst getName]]
  if {![regexp "${loop}\\\[(\[0-9\]+)\\\]" $name -> index]} {
    utl::error FLW 901 "macro [$inst getName] has no ${loop} index in its name"
  }
  return $index
}

# ----------------------------------------------------------------------
# Macros and cell area
# ----------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
set rams       [dict create]
set regfiles   [dict create]

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + $area}]
    continue
  }
  set macro_area [expr {$macro_area + $area}]
  switch [$master getName] {
    fakeram_256x128   { dict set rams [generate_index $inst g_ram] $inst }
    fakeregfile_32x46 { dict set regfiles [generate_index $inst g_slot] $inst }
    default           { utl::error FLW 902 "no place is planned for macro [$inst getName]" }
  }
}

if {[lsort -integer [dict keys $rams]] ne {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15}} {
  utl::error FLW 903 "expected RAMs 0 to 15, found [lsort -integer [dict keys $rams]]"
}
if {[lsort -integer [dict keys $regfiles]] ne {0 1 2 3}} {
  utl::error FLW 904 "expected regfiles 0 to 3, found [lsort -integer [dict keys $regfiles]]"
}

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------

set site [[lindex [$block getRows] 0] getSite]
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]

set ram_master [[dict get $rams 0] getMaster]
set ram_width  [um [$ram_master getWidth]]
set ram_height [um [$ram_master getHeight]]

# Facing RAMs of a pair leave a channel for their pins and the read
# register bits that load them.
set channel    12.0
set pair_width [expr {2 * $ram_width + $channel}]

# The frozen outline is the one derived at the RTL freeze. A core is
# derived from the netlist only when none is frozen.
if {[info exists ::env(CORE_FROZEN)] && $::env(CORE_FROZEN) ne ""} {
  lassign $::env(CORE_FROZEN) core_width core_height
} else {
  set core_target [expr {($cell_area + $macro_area) * 100.0 / $::env(CORE_UTILIZATION)}]
  set core_width  [snap_near [expr {sqrt($core_target / $::env(CORE_ASPECT_RATIO))}] $site_width]
  set core_height [snap_near [expr {$core_width * $::env(CORE_ASPECT_RATIO)}] [expr {2 * $row_height}]]
}

if {$core_width < 4 * $pair_width} {
  utl::error FLW 905 [format "core is %.1f um wide, the RAM row needs %.1f um" $core_width [expr {4 * $pair_width}]]
}

set margin_x [snap_up $::env(CORE_MARGIN) $site_width]
set margin_y [snap_up $::env(CORE_MARGIN) $row_height]
set core_x0  $margin_x
set core_y0  $margin_y
set core_x1  [expr {$core_x0 + $core_width}]
set core_y1  [expr {$core_y0 + $core_height}]
set die_x1   [expr {$core_x1 + $margin_x}]
set die_y1   [expr {$core_y1 + $margin_y}]

utl::info FLW 910 [format "cells %.1f um2, macros %.1f um2, core %.3f x %.3f um (%.1f%%), die %.3f x %.3f um" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] $die_x1 $die_y1]

# The stock step made rows and tracks for its own outline.
foreach grid [$block getTrackGrids] {
  odb::dbTrackGrid_destroy $grid
}
initialize_floorplan -die_area [list 0 0 $die_x1 $die_y1] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] \
  -site [$site getName]
source $::env(MAKE_TRACKS)

# ----------------------------------------------------------------------
# RAM rows
# ----------------------------------------------------------------------

# RAM m holds bytes 16m to 16m+15 of the read register. RAMs m and m+8
# share a column, so that the rotators' 128-byte stage runs straight
# across the band, and the columns count up from west to east. The pins
# are on the west edge in R0, so each pair faces its channel as MY and R0.
# The south row is mirrored about the x axis (R180 and MX), so that the
# read data pins of both rows face the band.
set pair_gap [expr {($core_width - 4 * $pair_width) / 3.0}]
set ram_orient {north {MY R0} south {R180 MX}}

foreach m [lsort -integer [dict keys $rams]] {
  set column [expr {$m % 8}]
  set row    [expr {$m < 8 ? "north" : "south"}]
  set pair   [expr {$column / 2}]
  set side   [expr {$column % 2}]

  set x [expr {$core_x0 + $pair * ($pair_width + $pair_gap) + $side * ($ram_width + $channel)}]
  set y [expr {$row eq "north" ? $core_y1 - $ram_height : $core_y0}]
  set orient [lindex [dict get $ram_orient $row] $side]

  place_macro -macro_name [[dict get $rams $m] getName] -location [list $x $y] -orientation $orient

  # The placer puts the pins on M4 tracks, which can lift a north RAM
  # past the core edge. One M4 track lower keeps it inside.
  if {[um [[[dict get $rams $m] getBBox] yMax]] > $core_y1} {
    [dict get $rams $m] setPlacementStatus PLACED
    place_macro -macro_name [[dict get $rams $m] getName] -location [list $x [expr {$y - 0.048}]] \
      -orientation $orient
  }
}

# ----------------------------------------------------------------------
# Regfile block
# ----------------------------------------------------------------------

# The four context regfiles stand in one row across the middle of the
# band, as two back-to-back pairs with their pins facing outwards, so the
# west to east traffic of the writer passes above and below a block only
# 16.8 um high. Stacked two high with a gap between, they left that
# traffic one slot, and its ends were the most congested part of the die.
# The gap between the pairs takes the pins of both inner regfiles.
set regfile_master [[dict get $regfiles 0] getMaster]
set regfile_width  [um [$regfile_master getWidth]]
set regfile_height [um [$regfile_master getHeight]]
set regfile_gap    [snap_near 16.0 $site_width]
set regfile_row    [expr {4 * $regfile_width + $regfile_gap}]

set band_middle [expr {($core_y0 + $core_y1) / 2.0}]
set regfile_x   [snap_near [expr {$core_x0 + 0.225 * $core_width - $regfile_row / 2.0}] $site_width]
set regfile_y   [snap_near [expr {$band_middle - $regfile_height / 2.0}] $row_height]

foreach slot {0 1 2 3} {
  set pair [expr {$slot / 2}]
  set x [expr {$regfile_x + $pair * (2 * $regfile_width + $regfile_gap) + ($slot % 2) * $regfile_width}]
  set orient [lindex {R0 MY} [expr {$slot % 2}]]
  place_macro -macro_name [[dict get $regfiles $slot] getName] -location [list $x $regfile_y] -orientation $orient
}

# ----------------------------------------------------------------------
# Read register
# ----------------------------------------------------------------------

# Each read register bit is kept in the pin channel of its RAM, so that
# the read data wire is short. The rotators take the register's outputs
# across the band with a whole cycle to spare.
proc read_register_bits {ram} {
  set bits {}
  foreach iterm [$ram getITerms] {
    if {![string match rd_out* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      set master [[$load getInst] getMaster]
      if {[[$load getMTerm] getName] eq "D" && [$master findMTerm CLK] ne "NULL"} {
        lappend bits [$load getInst]
      }
    }
  }
  return $bits
}

foreach row {north south} first {0 8} {
  foreach pair {0 1 2 3} {
    set west [dict get $rams [expr {$first + 2 * $pair}]]
    set east [dict get $rams [expr {$first + 2 * $pair + 1}]]
    set west_box [$west getBBox]
    set east_box [$east getBBox]

    set name   "read_register_${row}_${pair}"
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [$west_box xMax] [$west_box yMin] [$east_box xMin] [$east_box yMax]
    set group [odb::dbGroup_create $region $name]

    set count 0
    foreach ram [list $west $east] {
      foreach bit [read_register_bits $ram] {
        $group addInst $bit
        incr count
      }
    }
    if {$count == 0} {
      utl::warn FLW 912 "no read register bits load the RAMs of $name"
    }
    utl::info FLW 911 "$name holds $count read register bits"
  }
}
