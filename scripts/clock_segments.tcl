# Clock tree segments to the latest sink

source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count [setting SAMPLE_THREADS 4]

set corner $::env(SAMPLE_CORNER)

# Read one corner, the routed layout, its parasitics and the functional constraints
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty [dict get $timing_corners $corner]
read_liberty $sram_lib
read_def [setting LAYOUT_DEF $build_dir/final.def]
read_spef $::env(SAMPLE_SPEF)
set clock_tree_built 1
read_sdc $sdc_file

# Find the latest clk_core sink
set property [expr {$corner eq "ff" ? "arrival_min_rise" : "arrival_max_rise"}]
set latest ""
set latest_arrival -1e9
foreach pin [get_pins -of_objects [all_registers -clock clk_core -edge_triggered] -filter "is_register_clock"] {
  set arrival [get_property $pin $property]
  if {[string is double -strict $arrival] && abs($arrival) < 1e6 && $arrival > $latest_arrival} {
    set latest $pin
    set latest_arrival $arrival
  }
}
if {$latest eq ""} {
  error "clock_segments: no clk_core sink"
}
puts [format "clock_segments: latest clk_core sink at %s is %s, %.3f ns" $corner [get_full_name $latest] $latest_arrival]

# Walk back from it through the tree, and print the arrival at each buffer's output
set block [ord::get_db_block]
set inst [sta::sta_to_db_inst [get_cells -of_objects $latest]]
set iterm [$inst findITerm [get_property $latest lib_pin_name]]
set stages {}
while {1} {
  set driver ""
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      set driver $other
    }
  }
  if {$driver eq ""} {
    break
  }
  set buffer [$driver getInst]
  set output [get_pins [$buffer getName]/[[$driver getMTerm] getName]]
  set stages [linsert $stages 0 [list [$buffer getName] [[$buffer getMaster] getName] [get_property $output $property]]]
  # Step back through a buffer's input, or a clock gate's clock pin
  set iterm [$buffer findITerm A]
  if {$iterm eq "NULL"} {
    set iterm [$buffer findITerm CLK]
  }
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    break
  }
}
foreach stage $stages {
  lassign $stage name master arrival
  puts [format "clock_segments: %-32s %-28s %7.3f ns" $name $master $arrival]
}
puts [format "clock_segments: %-32s %-28s %7.3f ns" [get_full_name $latest] sink $latest_arrival]
