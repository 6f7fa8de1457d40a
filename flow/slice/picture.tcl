# Layout picture of the slice: cells, macros, keep-outs and pins, with wires once routed
read_db $::env(SLICE_ODB)

proc save_slice_picture {} {
  gui::clear_highlights -1
  gui::clear_selections
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Blockages/*" visible true
  gui::set_display_controls "Misc/Instances/Pins" visible true
  gui::set_display_controls "Misc/Instances/Names" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Shape Types/Pins" visible true
  if {[info exists ::env(SLICE_WIRES)] && $::env(SLICE_WIRES)} {
    gui::set_display_controls "Shape Types/Routing/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Nets/*" visible true
  } else {
    gui::set_display_controls "Shape Types/Routing/*" visible false
  }

  set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
  save_image -resolution [expr {$height / 800.0}] $::env(SLICE_PNG)
}

gui::show save_slice_picture false
