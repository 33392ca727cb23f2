# ----------------------------------------------------------------------
# post_pdn.tcl : supply vias too narrow for their enclosure
# ----------------------------------------------------------------------

# Where a regfile's M6 strap ends on the edge of a core M7 strap, the
# grid generator fills an overlap of 38 nm with a via whose 32 nm cuts
# cannot keep the 11 nm enclosure on both sides. Such vias from M5 up are
# removed, since the strap reaches M7 through its other crossings.
set min_overlap 54
set removed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] || [$box getBlockVia] eq "NULL"} {
        continue
      }
      if {[regexp {^via[5-8]_\d+_(\d+)_(\d+)_} [[$box getBlockVia] getName] -> width height]
          && ($width < $min_overlap || $height < $min_overlap)} {
        odb::dbSBox_destroy $box
        incr removed
      }
    }
  }
}
utl::info FLW 961 "$removed supply vias on overlaps under $min_overlap nm removed"
