# ----------------------------------------------------------------------
# cts.tcl : clock wire values and macro clock pins
# ----------------------------------------------------------------------

source $::env(FLOW_ROOT)/flow/stage_report.tcl
tool_hook cts

# Clock nets route on M4 to M7, so their estimate takes M5's values. The
# platform's clock figure has more than twice the resistance of M5.
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------

# The tree builder gives the RAMs and regfiles a macro tree of their own,
# clocked well ahead of the registers that they talk to. Their clock pins
# leave the net for the build, and post_cts.tcl joins them to the register
# tree afterwards.
set ::macro_clock_pins {}
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq "NULL" || $pin eq "" || ![sta::is_clock $pin]} {
      continue
    }
    lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}

if {[llength $::macro_clock_pins] == 0} {
  utl::warn FLW 930 "no macro clock pins found"
}
utl::info FLW 931 "[llength $::macro_clock_pins] macro clock pins taken off their nets for the tree"
