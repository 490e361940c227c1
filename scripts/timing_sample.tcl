# Timing sample of a routed layout

source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count [setting SAMPLE_THREADS 4]

set corner  $::env(SAMPLE_CORNER)
set spef    $::env(SAMPLE_SPEF)
set output  $::env(SAMPLE_OUTPUT)

# Read the views of one corner and the routed layout
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty [dict get $timing_corners $corner]
read_liberty $sram_lib
read_def [setting LAYOUT_DEF $build_dir/final.def]

# Time the propagated tree on the given parasitics. The SDC comes after them, as in sign-off,
# because the port budgets count from a mean clock arrival that the SDC reads when it is sourced.
read_spef $spef
set clock_tree_built 1
read_sdc $sdc_file
puts "timing_sample: $corner, [file tail $spef], setup [format %.3f [sta::worst_slack -max]] ns, hold [format %.3f [sta::worst_slack -min]] ns"

set stream [open $output w]
puts $stream "kind,name,x,y,value"

# Write the arrival at every clock sink, late at ss and early at ff
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set property [expr {$corner eq "ff" ? "arrival_min_rise" : "arrival_max_rise"}]
set sinks 0
set unclocked 0
foreach clock {clk_core clk_bx clk_cav} {
  foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_clock"] {
    set name [get_full_name $pin]
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    lassign [$inst getLocation] x y
    set arrival [get_property $pin $property]
    if {$arrival eq ""} {
      error "timing_sample: no arrival at $name"
    }

    # Skip the tied clock pins of the SRAMs' unused port
    if {[string is double -strict $arrival] == 0 || abs($arrival) > 1e6} {
      incr unclocked
      continue
    }
    puts $stream [format "arrival_%s,%s,%.1f,%.1f,%.4f" $clock $name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $arrival]
    incr sinks
  }
}

# Write the arrival at each SRAM's clk0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  lassign [$inst getLocation] x y
  set pin [get_pins [$inst getName]/clk0]
  puts $stream [format "arrival_sram,%s,%.1f,%.1f,%.4f" [get_full_name $pin] [expr {$x / double($dbu)}] \
    [expr {$y / double($dbu)}] [get_property $pin $property]]
  incr sinks
}

# Write the slack of every data endpoint, setup at ss and hold at ff
set endpoints 0
set slack_property [expr {$corner eq "ff" ? "slack_min" : "slack_max"}]
foreach pin [concat [all_registers -data_pins] [all_outputs]] {
  set slack [get_property $pin $slack_property]
  if {$slack eq "" || $slack > 1e20 || $slack < -1e20} {
    continue
  }
  puts $stream [format "%s,%s,,,%.4f" $slack_property [get_full_name $pin] $slack]
  incr endpoints
}
close $stream
puts "timing_sample: $sinks clock sinks ($unclocked unclocked) and $endpoints endpoints written to $output"
