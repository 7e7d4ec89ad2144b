# Layout picture

read_db $::env(IRX_PICTURE_ODB)

proc save_picture {} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Layers/Metal1" visible false
  gui::set_display_controls "Layers/TopMetal2" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Nets/Power" visible true
  gui::set_display_controls "Nets/Ground" visible true
  if {[info exists ::env(IRX_PICTURE_CLOCKS)]} {
    gui::set_display_controls "Nets/Clock" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Layers/Metal2" visible false
    gui::set_display_controls "Layers/Metal3" visible false
  }
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Blockages/*" visible true

  # Save the whole die at about 1,000 pixels a side
  set block [ord::get_db_block]
  set height [ord::dbu_to_microns [[$block getDieArea] dy]]
  save_image -resolution [expr {$height / 1000.0}] $::env(IRX_PICTURE_PNG)
}

gui::show save_picture false
