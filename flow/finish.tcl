# Finish

set previous_stage eco
set all_corners 1
set clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

# Fill the rows; fill cells have no metal above the rails
filler_placement $fill_cells
connect_supplies
check_placement

report_hold_area

# Write the final database, DEF and netlist
write_stage final
write_verilog -remove_cells $fill_cells $build_dir/final.v
puts "stage final netlist written to $build_dir/final.v"
