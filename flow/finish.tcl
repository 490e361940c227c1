# Finish

set previous_stage eco
set all_corners 1
set clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

# Reroute the nets whose wires enclose a metal hole below the kit's smallest area. The router
# does not check the enclosed area, and once left a 0.09 um2 hole inside a loop of one net's met3.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]
file mkdir $build_dir/reports
for {set round 0} {$round < 3} {incr round} {
  write_def $build_dir/holes.def
  set report $build_dir/reports/holes_$round.txt
  exec python3 [file join [file dirname [info script]] .. scripts find_small_holes.py] --def $build_dir/holes.def \
    --tech $platform_dir/sky130hd.lyt --lef $tech_lef --lef $cell_lef --lef $sram_lef > $report 2>@1
  set nets {}
  set stream [open $report]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^hole .* nets (.*)$} $line -> names]} {
      puts "finish: $line"
      lappend nets {*}$names
    }
  }
  close $stream
  set nets [lsort -unique $nets]
  puts "finish: round $round, [llength $nets] nets around small holes"
  if {[llength $nets] == 0} {
    break
  }
  global_route -start_incremental
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {[ \\[ ] \\]} $name]]
    }
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      error "finish: no routed net $name"
    }
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
    -output_drc $build_dir/reports/holes_$round.drc.rpt
}
if {[llength $nets] > 0} {
  error "finish: small holes remain after $round rounds, see $report"
}

# Fill the rows; fill cells have no metal above the rails
filler_placement $fill_cells
connect_supplies
check_placement

report_hold_area

# Write the final database, DEF and netlist
write_stage final
write_verilog -remove_cells $fill_cells $build_dir/final.v
puts "stage final netlist written to $build_dir/final.v"
