# ----------------------------------------------------------------------
# pins.tcl : port placement by edge
# ----------------------------------------------------------------------

set block [ord::get_db_block]

proc um {value} {
  return [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc ports {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return $names
}

set die    [$block getDieArea]
set die_x0 [um [$die xMin]]
set die_x1 [um [$die xMax]]
set die_y1 [um [$die yMax]]

# ----------------------------------------------------------------------
# Band between the RAM rows
# ----------------------------------------------------------------------

set band_y0 [um [$die yMin]]
set band_y1 $die_y1
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  set box [$inst getBBox]
  if {[um [$box yMin]] > ($band_y0 + $band_y1) / 2.0} {
    set band_y1 [expr {min($band_y1, [um [$box yMin]])}]
  } else {
    set band_y0 [expr {max($band_y0, [um [$box yMax]])}]
  }
}

# West and east pins keep clear of the RAM corners, where the pin
# channels and the supply straps crowd.
set band_margin 4.0
set band_y0     [expr {$band_y0 + $band_margin}]
set band_y1     [expr {$band_y1 - $band_margin}]

# ----------------------------------------------------------------------
# Data buses
# ----------------------------------------------------------------------

# The 64 bytes of a bus stand in order at an even pitch, each byte with
# its keep bit, and the control pins in the middle where the skid
# buffer's enable tree starts. Left to the pin placer as one group, the
# bits packed into half of the edge, and the input register spread up the
# band away from them.
proc bus_pins {prefix middle} {
  set names {}
  for {set byte 0} {$byte < 64} {incr byte} {
    if {$byte == 32} {
      lappend names {*}$middle
    }
    for {set bit [expr {8 * $byte}]} {$bit < 8 * $byte + 8} {incr bit} {
      lappend names ${prefix}_tdata\[$bit\]
    }
    lappend names ${prefix}_tkeep\[$byte\]
  }
  return $names
}

proc spread_pins {names x y0 y1} {
  set pitch [expr {($y1 - $y0) / [llength $names]}]
  set index 0
  foreach name $names {
    set y [expr {$y0 + ($index + 0.5) * $pitch}]
    place_pin -pin_name $name -layer [lindex {M4 M6} [expr {$index % 2}]] -location [list $x $y] \
      -force_to_die_boundary
    incr index
  }
}

# ----------------------------------------------------------------------
# West edge
# ----------------------------------------------------------------------

# Requests and tags stand at the north end, next to the request intake
# and the tracker, and the completions take the rest of the band.
set request_height 16.0
set_io_pin_constraint -pin_names [concat [ports req_*] [ports tag_*]] \
  -region left:[expr {$band_y1 - $request_height}]-$band_y1

spread_pins [bus_pins cpl [concat cpl_tvalid cpl_tready cpl_tlast [lsort -dictionary [ports cpl_tuser*]]]] \
  $die_x0 $band_y0 [expr {$band_y1 - $request_height - 1.0}]

# ----------------------------------------------------------------------
# East edge
# ----------------------------------------------------------------------

spread_pins [bus_pins pkt [concat pkt_tvalid pkt_tready pkt_tlast [lsort -dictionary [ports pkt_tuser*]]]] \
  $die_x1 $band_y0 $band_y1

# ----------------------------------------------------------------------
# North edge
# ----------------------------------------------------------------------

# The core clock enters at the middle of the edge.
set north_middle [expr {($die_x0 + $die_x1) / 2.0}]
place_pin -pin_name clk -layer M5 -location [list $north_middle $die_y1] -force_to_die_boundary

set_io_pin_constraint -pin_names {rst_n ring_clk ring_rst_n scan_en test_mode} \
  -region top:[expr {$north_middle - 6}]-[expr {$north_middle + 6}]
set_io_pin_constraint -pin_names [concat [ports ring_in_*] [ports ring_out_*] scan_in\[15\] scan_out\[15\]] \
  -region top:[expr {$north_middle + 6}]-[expr {$north_middle + 30}]

# The core chains' ports stand in 15 equal parts of the edge. The chains
# take them in the order of their centres from west to east, at the
# stitch and again when they are ordered by leaf clock net.
set strip_width [expr {($die_x1 - $die_x0) / 15.0}]
for {set chain 0} {$chain < 15} {incr chain} {
  set x [expr {$die_x0 + ($chain + 0.5) * $strip_width}]
  place_pin -pin_name scan_in\[$chain\]  -layer M7 -location [list [expr {$x - 0.5}] $die_y1] -force_to_die_boundary
  place_pin -pin_name scan_out\[$chain\] -layer M7 -location [list [expr {$x + 0.5}] $die_y1] -force_to_die_boundary
}

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

place_pins -hor_layers {M4 M6} -ver_layers {M5 M7}

# The placement step runs the pin placer again, which keeps only locked
# ports where they are.
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    $bpin setPlacementStatus LOCKED
  }
}
