read_db $::env(IMAGE_ODB)

gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Blockages/*" visible true
gui::set_display_controls "Misc/Regions" visible true
gui::set_display_controls "Pin Markers" visible true
gui::fit
save_image -width 2400 $::env(IMAGE_PNG)
