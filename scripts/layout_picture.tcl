# Layout picture of the database ODB_FILE, written to PNG_FILE

read_db $::env(ODB_FILE)

gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Clock" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true

# Region and macro outlines help the reader find the floorplan under the cells
gui::set_display_controls "Misc/Regions" visible true
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Layers/M8" visible false
gui::set_display_controls "Layers/M9" visible false
gui::set_display_controls "Layers/V8" visible false

save_image -width 1400 $::env(PNG_FILE)
exit
