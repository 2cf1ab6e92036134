source [file join [file dirname [info script]] picture_style.tcl]
gui::set_display_controls "Nets/*" visible false
mark_macros 0

# HEAT MAP
# Gcells below half full are left clear, so that the tight spots stand out.
# Macros and the notch take no routes, so they show as full.
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing DisplayMin 50
gui::set_heatmap Routing ShowMin 0
gui::set_heatmap Routing ShowLegend 1
gui::set_heatmap Routing rebuild

save_image -width 1200 $::env(IMAGE_FILE)
