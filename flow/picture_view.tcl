gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Shape Types/Routing/*" visible $::env(PICTURE_ROUTING)
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Nets/Signal" visible $::env(PICTURE_ROUTING)
gui::set_display_controls "Nets/Clock" visible $::env(PICTURE_ROUTING)
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Misc/Detailed view" visible true
gui::set_display_controls "Heat Maps/Placement Density" visible [expr {!$::env(PICTURE_ROUTING)}]
gui::set_heatmap Placement ShowLegend 1
save_image -resolution 0.4 $::env(PICTURE_OUT)
