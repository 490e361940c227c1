# Repair after the clock tree

set previous_def clock_tune
set all_corners 1
set clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_placement_padding -masters [lindex $tie_cell 0] -left 1 -right 1

# Keep the hand-built tree and the SRAM clock gates as tuned
set kept 0
foreach inst [$block getInsts] {
  if {[string match clk_core_* [$inst getName]]} {
    $inst setDoNotTouch 1
    [[$inst findITerm X] getNet] setDoNotTouch 1
    incr kept
  }
}
foreach item [sram_gates] {
  set gate [lindex $item 2]
  $gate setDoNotTouch 1
  [[$gate findITerm GCLK] getNet] setDoNotTouch 1
  incr kept
}
puts "cts_repair: $kept clock buffers and SRAM gates kept as tuned"

# Repair setup and hold at both corners
report_stage cts_tree
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement
connect_supplies
check_placement
report_hold_area
report_stage cts

# Report the tree as sign-off times it
plain_timing
report_clock_latency
report_sram_offsets
aimed_timing

write_stage cts_repair
