# Hold buffer area check

source [file join [file dirname [info script]] .. flow settings.tcl]

# Limit of the specification, in percent of the standard-cell area
set hold_area_max 2.0

# Hold buffers carry the name that the timing repair gives them
set hold_pattern {hold[0-9]*}
set physical_cells {*__decap_* *__fill_* *__tapvpwrvgnd_*}

set failures 0
proc check {name ok detail} {
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}
proc finish {} {
  puts "check_hold_area: $::failures failures"
  exit [expr {$::failures > 0}]
}

# Read the views and the layout
set def_file [setting LAYOUT_DEF $build_dir/cts.def]
foreach file [list $def_file $tech_lef $cell_lef $sram_lef] {
  if {![file readable $file]} {
    check inputs 0 "$file is missing"
    finish
  }
}
puts "checking $def_file"
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $def_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Tell buffers and delay cells by their one input and one output
proc passes {master} {
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {SIGNAL CLOCK}} {
      if {[$mterm getIoType] eq "INPUT"} { incr inputs }
      if {[$mterm getIoType] eq "OUTPUT"} { incr outputs }
    }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

# Add up the standard cells and the hold buffers
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set misnamed {}
set kinds [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set physical 0
  foreach pattern $physical_cells {
    if {[string match $pattern [$master getName]]} {
      set physical 1
    }
  }
  if {$physical} {
    continue
  }
  set area [expr {[$master getWidth] / double($dbu) * [$master getHeight] / double($dbu)}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match $hold_pattern [$inst getName]]} {
    if {![passes $master]} {
      lappend misnamed "[$inst getName] ([$master getName])"
      continue
    }
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
    dict incr kinds [$master getName]
  }
}
puts [format "standard cells %.0f um2, without taps, decaps and fill" $cell_area]
dict for {kind count} $kinds {
  puts [format "  %5d x %s" $count $kind]
}

# Require a tree and hold buffers, because the flow repairs hold after the tree
set clock_net [[$block findBTerm clk_core] getNet]
set tree [expr {$clock_net ne "NULL" && [llength [$clock_net getITerms]] <= 16}]
check tree $tree "clk_core [expr {$tree ? "drives a built tree" : "has no tree, so hold has not been repaired"}]"
check identified [expr {$hold_count > 0 && [llength $misnamed] == 0}] \
  "$hold_count instances named $hold_pattern, all buffers or delay cells[expr {[llength $misnamed] ? ", but not [lrange $misnamed 0 4]" : ""}]"

# Judge the share of the hold buffers
if {$cell_area <= 0.0} {
  check area 0 "no standard cells"
  finish
}
set share [expr {100.0 * $hold_area / $cell_area}]
check area [expr {$share < $hold_area_max}] \
  [format "%.0f um2 of hold buffers, %.3f%% of the standard-cell area (limit %.1f%%)" $hold_area $share $hold_area_max]

finish
