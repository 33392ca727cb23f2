# ----------------------------------------------------------------------
# port_buffers.tcl : one buffer behind each signal input
# ----------------------------------------------------------------------

# Setup repair after the tree moved loads of cpl_tvalid off its port
# buffer in the first routed layout, so the port then drove logic
# straight. Each signal input gets a buffer of its own here, and the net
# from the port to it is held, so later repairs size the buffer but
# leave its connections.

proc unbuffered_inputs {} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set loads [$net getITerms]
    if {[llength $loads] == 0} {
      continue
    }
    if {[llength $loads] == 1 && [regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      continue
    }
    lappend found [list $net [llength $loads]]
  }
  return $found
}

proc buffer_inputs {} {
  set count 0
  foreach entry [unbuffered_inputs] {
    lassign $entry net load_count
    set name   [$net getName]
    set buffer [insert_buffer -net $name -buffer_cell BUFx4f_ASAP7_75t_R \
                  -buffer_name port_buffer_$name -net_name port_net_$name]
    utl::info FLW 951 "input $name drove $load_count pins without a port buffer; [$buffer getName] added"
    incr count
  }
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] eq "INPUT" && $net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      $net setDoNotTouch 1
    }
  }
  utl::info FLW 952 "$count input ports took a buffer"
  return $count
}
