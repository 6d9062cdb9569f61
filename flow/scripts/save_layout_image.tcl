# ==========================================================================
# save_layout_image.tcl -- picture of a placed database
# ==========================================================================

read_db $::env(IMAGE_ODB)

# The picture is drawn inside a GUI session started from here, as the
# stock final report does, because a batch -gui session writes nothing.
set draw {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Misc/Instances/Pins" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -resolution 0.1 $::env(IMAGE_FILE)
}
gui::show $draw false
