# global-route congestion heat map, from a fresh global route of the database
read_db $::env(CEB_ODB)
source $::env(CEB_FLOW_DIR)/route_layers.tcl
set_routing_layers -signal Metal2-Metal5
global_route -congestion_iterations 30
gui::set_heatmap Routing ShowLegend 1
gui::set_heatmap Routing Direction all
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
save_image -width 600 -display_option {Layers/* false} -display_option {Nets/* false} $::env(CEB_IMAGE)
