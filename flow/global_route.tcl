# Global route

set previous_stage cts_repair
set all_corners 1
set clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_placement_padding -masters [lindex $tie_cell 0] -left 1 -right 1
foreach {layer share} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $share
}

# Route, and stop on any overflow
file mkdir $build_dir/reports
global_route -congestion_report_file $build_dir/reports/congestion.rpt
report_stage global_route_first global_routing

# Repair slew and load on the routes, and route the moved cells again. Timing is
# left to the engineering change on extracted wires, because the global routes
# through the streets read far longer than the detailed routes turn out.
repair_design
detailed_placement
connect_supplies
check_placement
global_route -congestion_report_file $build_dir/reports/congestion.rpt

# Protect long nets against antenna charge before the wires are drawn
repair_antennas $antenna_diode -ratio_margin $antenna_margin
detailed_placement
connect_supplies
check_placement
check_antennas

report_stage global_route global_routing
write_stage global_route
