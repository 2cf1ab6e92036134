# PLACEMENT
gui::fit
gui::set_display_controls "Nets/*" visible false
save_image -width 1600 $::env(IMAGE_DIR)/placed.png

# ROUTING CONGESTION
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
save_image -width 1600 $::env(IMAGE_DIR)/congestion.png
