# Outline check

source [file join [file dirname [info script]] .. flow settings.tcl]

# Targets of the specification
set aspect_max         1.3
set target_utilization 55.0
set tolerance          2.5

# End caps are decap cells, and neither they nor fill count as placed area
set uncounted {*__decap_* *__fill_*}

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
  puts "check_outline: $::failures failures"
  exit [expr {$::failures > 0}]
}

# Read the views and the layout
set def_file [setting LAYOUT_DEF $build_dir/detail_place.def]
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
proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# Measure the outline
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
if {$core_width <= 0 || $core_height <= 0} {
  check outline 0 "no core area in $def_file"
  finish
}
puts [format "die %.2f x %.2f um, core %.2f x %.2f um" $die_width $die_height $core_width $core_height]
set aspect [expr {max($die_width, $die_height) / min($die_width, $die_height)}]
check aspect [expr {$aspect <= $aspect_max}] [format "die %.3f:1 (limit %.1f:1)" $aspect $aspect_max]

# Add up what is placed: cells, taps and macros
set cell_area 0.0
set macro_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set skip 0
  foreach pattern $uncounted {
    if {[string match $pattern [$master getName]]} {
      set skip 1
    }
  }
  if {$skip} {
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
check placed [expr {$unplaced == 0 && $cell_area > 0 && $macro_area > 0}] \
  "$unplaced instances unplaced, cells [format %.0f $cell_area] um2, macros [format %.0f $macro_area] um2"

# Judge the utilization of the core
set placed [expr {$cell_area + $macro_area}]
set core_area [expr {$core_width * $core_height}]
set utilization [expr {100.0 * $placed / $core_area}]
check utilization [expr {abs($utilization - $target_utilization) <= $tolerance}] \
  [format "%.2f%% of the core (target %.1f%% +/- %.1f)" $utilization $target_utilization $tolerance]

# Give the core that the target makes of this placed area, at this aspect and square
set needed [expr {$placed / ($target_utilization / 100.0)}]
set ratio [expr {$core_width / $core_height}]
set width [expr {sqrt($needed * $ratio)}]
set side [expr {sqrt($needed)}]
puts [format "outline at %.0f%%: core %.2f mm2, %.0f x %.0f um at the present %.3f:1, or %.0f x %.0f um square" \
  $target_utilization [expr {$needed / 1e6}] $width [expr {$needed / $width}] $ratio $side $side]

finish
