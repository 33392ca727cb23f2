# ----------------------------------------------------------------------
# picture.tcl : layout picture from a DEF
# ----------------------------------------------------------------------

foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
read_def $::env(FLOW_DEF)

# ----------------------------------------------------------------------
# View
# ----------------------------------------------------------------------

# The display controls exist only once the viewer runs, so the drawing is
# handed to it as a procedure.
proc draw {} {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Instances/Pins" visible false
  gui::set_display_controls "Misc/Instances/Names" visible true
  gui::set_display_controls "Misc/Detailed view" visible true
  gui::set_display_controls "Misc/Scale bar" visible true

  # the mesh above M7 would hide the cells
  gui::set_display_controls "Layers/M8" visible false
  gui::set_display_controls "Layers/M9" visible false
  gui::set_display_controls "Layers/V8" visible false
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Nets/Signal" visible false
  gui::set_display_controls "Nets/Clock" visible false

  # A routed layout shows its clock wires over the cells, without the
  # fillers. Its signal wires would cover everything else.
  if {[info exists ::env(FLOW_IMAGE_ROUTES)] && $::env(FLOW_IMAGE_ROUTES)} {
    gui::set_display_controls "Nets/Clock" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
  }

  set die_height [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dy]]
  gui::fit
  save_image -resolution [expr {$die_height / 1000.0}] $::env(FLOW_IMAGE)
}

gui::show draw false
