# Detailed route

set previous_stage global_route
set all_corners 1
set clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer share} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $share
}
global_route

# Route on met1 to met4 and write the markers left
file mkdir $build_dir/reports
detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
  -output_drc $build_dir/reports/detail_route.drc.rpt
check_antennas

write_stage detail_route
