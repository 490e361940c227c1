# Design setup

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

# Read the views
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $slow_lib
read_liberty $sram_lib

# Read the design, from the netlist or from the stage before
if {[info exists previous_stage]} {
  read_db $build_dir/$previous_stage.odb
} else {
  read_verilog $netlist
  link_design $design
}
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $dont_use

# Load the router's own settings
if {$hooks_file ne ""} {
  source $hooks_file
}

# Save a stage as database and DEF
proc write_stage {name} {
  write_db $::build_dir/$name.odb
  write_def $::build_dir/$name.def
  puts "stage $name written to $::build_dir/$name.odb and .def"
}

# Report timing and area at the slow corner
proc report_stage {name} {
  set report $::build_dir/reports/$name.timing.rpt
  file mkdir [file dirname $report]
  estimate_parasitics -placement
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report
  report_checks -path_delay min -group_path_count 2 >> $report
  report_wns
  report_tns
  report_wns > $::build_dir/reports/$name.summary.rpt
  report_tns >> $::build_dir/reports/$name.summary.rpt
  report_design_area
  report_design_area >> $::build_dir/reports/$name.summary.rpt
}
