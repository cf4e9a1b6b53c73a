source [file join [file dirname [info script]] .. $::env(FLOW_LEVEL) setup.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $build_dir/place/$level.def

# GLOBAL ROUTE
# The same layer adjustments as the flow's global routes, with the overflow left in place for the map.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch 0.42
}
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer
global_route -allow_congestion

# MAP
# The whole level, and the mouths of the bank pin channels into the side strips, with the routing congestion heat
# map over the cells.
gui::set_heatmap Routing ShowLegend 1
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  -display_option {{Heat Maps/Routing Congestion} true}]
save_image -width 1200 {*}$options $build_dir/place/congestion.png
if {[info exists ::env(FLOW_MAP_AREA)]} {
  save_image -width 1200 -area $::env(FLOW_MAP_AREA) {*}$options $build_dir/place/congestion_mouths.png
}
