# Floorplan and scan check

source [file join [file dirname [info script]] .. flow settings.tcl]

# Targets of the specification
set target_utilization 55.0
set target_aspect      1.3
set target_layers      {met1 met4}
set target_core_chains 16
set target_chain_max   1500
set target_channel     70.0
set target_street      60.0
set chain_clock_of     {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend chain_clock_of $chain clk_core
}
lappend chain_clock_of 16 clk_bx 17 clk_cav

set failures 0
proc check {name ok detail} {
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

# Read the views and the placed DEF
set def_file [setting LAYOUT_DEF $build_dir/detail_place.def]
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
set core [$block getCoreArea]
set die [$block getDieArea]

# Check the settings against the targets
check settings:utilization [expr {$utilization_target == $target_utilization && $utilization_tolerance <= 5.0}] \
  "target $utilization_target% +/- $utilization_tolerance"
check settings:aspect [expr {$aspect_limit <= $target_aspect}] "limit $aspect_limit"
check settings:layers [expr {$signal_layers eq $target_layers && [lindex $clock_layers 1] eq [lindex $target_layers 1]}] \
  "signals [join $signal_layers -], clocks [join $clock_layers -]"
check settings:chains [expr {$core_chains == $target_core_chains && $core_chain_max <= $target_chain_max \
  && $single_chains eq {clk_bx 16 clk_cav 17}}] "$core_chains clk_core chains of at most $core_chain_max, $single_chains"
check settings:keepouts [expr {$channel_width >= $target_channel && $street_width >= $target_street}] \
  "channel $channel_width um, street $street_width um"

# Measure utilisation: cells, taps and macros over the core, without end caps and fill
proc counted {master} {
  foreach pattern $::uncounted_cells {
    if {[string match $pattern [$master getName]]} {
      return 0
    }
  }
  return 1
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![counted $master]} {
    continue
  }
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $used / $core_area}]
check utilization [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
  [format "%.2f%% of a %.0f x %.0f um core, target %.1f%% +/- %.1f" $utilization [um [$core dx]] [um [$core dy]] \
  $target_utilization $utilization_tolerance]

# Check the outline's aspect ratio
set aspect [expr {max([$core dx], [$core dy]) / double(min([$core dx], [$core dy]))}]
check aspect [expr {$aspect <= $target_aspect}] [format "%.3f:1" $aspect]

# Sort the SRAMs into bank pairs
set pairs [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  set name [$inst getName]
  if {![regexp $bank_regexp $name -> bank]} {
    check pairs 0 "$name belongs to no bank"
    continue
  }
  set half [expr {[regexp $low_regexp $name] ? "low" : ([regexp $high_regexp $name] ? "high" : "none")}]
  dict set pairs $bank $half $inst
}
check pairs [expr {[dict size $pairs] == 7}] "[dict size $pairs] bank pairs"

# Check each pair: orientation, stacking, channel, edge, grids and keep-outs
set south_banks [dict keys $south_slots]
set north_banks [dict keys $north_slots]
set blockages [$block getBlockages]
proc covered {box} {
  lassign $box x1 y1 x2 y2
  foreach blockage $::blockages {
    set b [$blockage getBBox]
    if {[$blockage isSoft] && [um [$b xMin]] <= $x1 + 0.01 && [um [$b yMin]] <= $y1 + 0.01 \
        && [um [$b xMax]] >= $x2 - 0.01 && [um [$b yMax]] >= $y2 - 0.01} {
      return 1
    }
  }
  return 0
}
proc fill {box} {
  lassign $box x1 y1 x2 y2
  set area 0.0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || ![counted $master]} {
      continue
    }
    set b [$inst getBBox]
    set cx [um [expr {([$b xMin] + [$b xMax]) / 2}]]
    set cy [um [expr {([$b yMin] + [$b yMax]) / 2}]]
    if {$cx > $x1 && $cx < $x2 && $cy > $y1 && $cy < $y2} {
      set area [expr {$area + [um [$b getDX]] * [um [$b getDY]]}]
    }
  }
  return [expr {100.0 * $area / (($x2 - $x1) * ($y2 - $y1))}]
}
set core_llx [um [$core xMin]]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set core_lly [um [$core yMin]]
dict for {bank halves} [lsort -stride 2 -integer -index 0 $pairs] {
  if {![dict exists $halves low] || ![dict exists $halves high]} {
    check pair:$bank 0 "bank $bank lacks a low or a high SRAM"
    continue
  }
  set low [dict get $halves low]
  set high [dict get $halves high]
  check orientation:$bank [expr {[$high getOrient] eq "R0" && [$low getOrient] eq "MX"}] \
    "high [$high getOrient], low [$low getOrient] (R0 over MX)"
  set hb [$high getBBox]
  set lb [$low getBBox]
  set channel [um [expr {[$hb yMin] - [$lb yMax]}]]
  check stack:$bank [expr {[$hb xMin] == [$lb xMin] && $channel >= $channel_width}] \
    [format "upper over lower at x %.2f, channel %.2f um" [um [$hb xMin]] $channel]
  if {$bank in $south_banks} {
    check edge:$bank [expr {[$lb yMin] == [$core yMin]}] [format "south, lower SRAM at y %.2f, core edge %.2f" [um [$lb yMin]] $core_lly]
  } elseif {$bank in $north_banks} {
    check edge:$bank [expr {[$hb yMax] == [$core yMax]}] [format "north, upper SRAM top at y %.2f, core edge %.2f" [um [$hb yMax]] [um [$core yMax]]]
  } else {
    check edge:$bank 0 "bank $bank has no row in the settings"
  }
  set grid_ok 1
  set tops {}
  foreach box [list $lb $hb] {
    set site_steps [expr {([$box xMin] - [$core xMin]) / double($site_width)}]
    set top [um [$box yMax]]
    set above [expr {$top - $gcell_pitch * floor($top / $gcell_pitch)}]
    lappend tops [format %.2f $above]
    if {[$box xMin] % 5 || [$box yMin] % 5 || abs($site_steps - round($site_steps)) > 1e-6
        || abs($above - $gcell_top_offset) > $gcell_tolerance} {
      set grid_ok 0
    }
  }
  check grid:$bank $grid_ok "on the manufacturing and site grids, tops $tops um above a $gcell_pitch um tile line"
  set x [um [$lb xMin]]
  set bottom [um [$lb yMin]]
  set top [um [$hb yMax]]
  set inner_bottom [expr {[um [$lb yMax]] + $macro_halo}]
  set inner_top [expr {[um [$hb yMin]] - $macro_halo}]
  set street [list [expr {$x - $street_width}] $bottom $x $top]
  set west [list $x $inner_bottom [expr {$x + $mouth_width}] $inner_top]
  set east [list [expr {$x + [um [$lb getDX]] - $mouth_width}] $inner_bottom [expr {$x + [um [$lb getDX]]}] $inner_top]
  set channel_box [list [lindex $west 2] $inner_bottom [lindex $east 0] $inner_top]
  set street_fill [fill $street]
  set mouth_fill [expr {max([fill $west], [fill $east])}]
  set channel_fill [fill $channel_box]
  check keepout:$bank [expr {[covered $street] && [covered $west] && [covered $east] && $street_fill < 10.0 \
    && $mouth_fill < 10.0 && $channel_fill <= $channel_density}] \
    [format "street and mouths soft-blocked, filled %.1f%% and %.1f%%, channel %.1f%% (limit %d%%)" \
    $street_fill $mouth_fill $channel_fill $channel_density]
}

# Check pin sides and layers
set sides [dict create left $west_pins right $east_pins top $north_pins]
set pin_faults {}
set pin_count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getNet] eq "NULL" || [[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set want ""
  dict for {side patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set want $side
      }
    }
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      incr pin_count
      set layer [[$box getTechLayer] getName]
      set side [expr {[$box xMin] <= [$die xMin] ? "left" : ([$box xMax] >= [$die xMax] ? "right" : \
        ([$box yMax] >= [$die yMax] ? "top" : ([$box yMin] <= [$die yMin] ? "bottom" : "inside")))}]
      if {$side ne $want || $layer ni [list $pin_hor_layer $pin_ver_layer]} {
        lappend pin_faults "$name on $side $layer"
      }
    }
  }
}
check pins [expr {[llength $pin_faults] == 0}] \
  "$pin_count pin shapes on their sides on $pin_hor_layer/$pin_ver_layer[expr {[llength $pin_faults] ? ", faults: [lrange $pin_faults 0 9]" : ""}]"
set clock_pin [lindex [[$block findBTerm clk_core] getBPins] 0]
set clock_x [um [[lindex [$clock_pin getBoxes] 0] xMin]]
set gap_lo [expr {$core_llx + $gap_slot * [um [$core dx]] / $slot_count}]
set gap_hi [expr {$core_llx + ($gap_slot + 1) * [um [$core dx]] / $slot_count}]
check clock_pin [expr {$clock_x > $gap_lo && $clock_x < $gap_hi}] [format "clk_core at x %.2f in the north gap %.0f to %.0f" $clock_x $gap_lo $gap_hi]

# Check signal wiring (if any) and the grid's layers in the DEF text
set in_nets 0
set in_special 0
set high_signal 0
set grid_layers {}
set def [open $def_file]
while {[gets $def line] >= 0} {
  if {[regexp {^NETS } $line]} { set in_nets 1 }
  if {[regexp {^END NETS} $line]} { set in_nets 0 }
  if {[regexp {^SPECIALNETS } $line]} { set in_special 1 }
  if {[regexp {^END SPECIALNETS} $line]} { set in_special 0 }
  if {$in_nets && [regexp {\m(met5)\M} $line]} {
    incr high_signal
  }
  if {$in_special && [regexp {(met[0-9]) [1-9][0-9]* \+ SHAPE (STRIPE|FOLLOWPIN|RING) \( [^)]* \) \(} $line -> layer]} {
    dict set grid_layers $layer 1
  }
}
close $def
check signal_layers [expr {$high_signal == 0}] "$high_signal signal wire segments above [lindex $target_layers 1]"
set straps [lsort [dict keys $grid_layers]]
check grid_layers [expr {"met4" in $straps && "met5" in $straps && [llength [lsearch -all -inline -not -regexp $straps {met[145]}]] == 0}] \
  "supply wires on $straps"

# Split a DEF routing line at each ROUTED and NEW
proc regsplit_routes {line} {
  return [split [regsub -all {(\+ ROUTED|NEW) } $line "\x01"] "\x01"]
}

# Check the routed DEF: signal and clock wires on met1 to met4 only (li1 carries only the
# vias onto cell pins), and every clock net that drives no register on the double width
# and spacing rule
set routed_def [setting ROUTED_DEF $build_dir/detail_route.def]
if {![file exists $routed_def]} {
  check routing_layers 0 "$routed_def is missing"
  check clock_rule 0 "$routed_def is missing"
} else {
  set allowed [lrange {met1 met2 met3 met4 met5} 0 [lsearch {met1 met2 met3 met4 met5} [lindex $target_layers 1]]]
  set wire_layers [dict create]
  set inner_nets 0
  set ruled_nets 0
  set net_name ""
  set net_text ""
  set in_nets 0
  set def [open $routed_def]
  while {[gets $def line] >= 0} {
    if {[regexp {^NETS } $line]} { set in_nets 1; continue }
    if {[regexp {^END NETS} $line]} { set in_nets 0 }
    if {!$in_nets} {
      continue
    }
    if {[regexp {^\s*- (\S+)} $line -> name]} {
      set net_name $name
      set net_text ""
    }
    append net_text $line
    foreach piece [lrange [regsplit_routes $line] 1 end] {
      set layer [lindex $piece 0]
      if {[regexp -all {\(} $piece] >= 2} {
        dict incr wire_layers $layer
      } elseif {[regexp {M4M5|via4} $piece]} {
        dict incr wire_layers met5
      }
    }
    if {[regexp {;\s*$} $line] && $net_name ne ""} {
      if {[regexp {\+ USE CLOCK} $net_text] && [regexp {\( (clkbuf|clk_core_trunk|clk_core_region|clk_core_branch)\S* A \)} $net_text] \
          && ![regexp {\( \S+ CLK \)} $net_text]} {
        incr inner_nets
        if {[regexp {NONDEFAULTRULE clock_double} $net_text]} {
          incr ruled_nets
        }
      }
      set net_name ""
    }
  }
  close $def
  set stray [lsearch -all -inline -not -regexp [dict keys $wire_layers] "^([join $allowed |])\$"]
  check routing_layers [expr {[dict size $wire_layers] > 0 && [llength $stray] == 0}] \
    "wire segments by layer: $wire_layers[expr {[llength $stray] ? ", outside [join $allowed -]: $stray" : ""}]"
  check clock_rule [expr {$inner_nets > 0 && $ruled_nets == $inner_nets}] \
    "$ruled_nets of $inner_nets clock nets between clock buffers on clock_double"
}

# Tell buffers and inverters by their one input and one output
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

# Trace a clock pin back through buffers and inverters to a port
proc clock_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next "NULL"
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [[[$driver getInst] getMaster] getName] in $::clock_gate_masters} {
        set next [[[$driver getInst] findITerm CLK] getNet]
      } elseif {[$driver isOutputSignal] && [passes [[$driver getInst] getMaster]]} {
        foreach input [[$driver getInst] getITerms] {
          if {[$input isInputSignal]} {
            set next [$input getNet]
          }
        }
      }
    }
    set net $next
  }
  return ""
}

# Follow a net forward through buffers to the scan inputs and ports it reaches
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match "$::scan_out_port\\\[*" [$bterm getName]]} {
        lappend found port [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq $::scan_data_pin} {
        lappend found flop $inst
      } elseif {[passes [$inst getMaster]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

# Tell a synchroniser's first stage: registers of another clock in its data cone,
# or a constant behind an asynchronous reset
proc first_stage {inst clock} {
  set nets [list [[$inst findITerm D] getNet]]
  set seen [dict create]
  set constant 1
  while {[llength $nets] > 0 && [dict size $seen] < 400} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    if {[llength [$net getBTerms]] > 0} {
      set constant 0
    }
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set source [$driver getInst]
      set master [$source getMaster]
      if {[$master findMTerm $::scan_data_pin] ne "NULL"} {
        set constant 0
        if {[clock_of [$source findITerm CLK]] ne $clock} {
          return 1
        }
      } elseif {[$master getName] ne [lindex $::tie_cell 0]} {
        foreach input [$source getITerms] {
          if {[$input isInputSignal]} {
            lappend nets [$input getNet]
          }
        }
      }
    }
  }
  return [expr {$constant && ([$inst findITerm RESET_B] ne "NULL" || [$inst findITerm SET_B] ne "NULL")}]
}

# Trace every chain from its scan input to its scan output
set scan_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm $scan_data_pin] ne "NULL"} {
    incr scan_flops
  }
}
set chained [dict create]
set stitched 0
dict for {chain clock} $chain_clock_of {
  set in_net [[$block findBTerm "$scan_in_port\[$chain\]"] getNet]
  set loads [expr {$in_net eq "NULL" ? {} : [scan_loads $in_net]}]
  set members {}
  set end ""
  set fault ""
  while {$fault eq "" && $end eq ""} {
    if {[llength $loads] != 2} {
      set fault "a stage drives [expr {[llength $loads] / 2}] scan inputs"
      break
    }
    lassign $loads kind item
    if {$kind eq "port"} {
      set end $item
      break
    }
    if {[dict exists $chained $item]} {
      set fault "[$item getName] is in two chains"
      break
    }
    dict set chained $item $chain
    lappend members $item
    set flop_clock [clock_of [$item findITerm CLK]]
    if {$flop_clock ne $clock} {
      set fault "[$item getName] is clocked by '$flop_clock'"
      break
    }
    set q [[$item findITerm Q] getNet]
    set loads [expr {$q eq "NULL" ? {} : [scan_loads $q]}]
  }
  if {[llength $members] > 0} {
    incr stitched
  }
  set limit [expr {$clock eq "clk_core" ? $target_chain_max : 1000000}]
  if {$fault eq "" && $end ne "$scan_out_port\[$chain\]"} {
    set fault "ends on $end"
  }
  if {$fault eq "" && [llength $members] > $limit} {
    set fault "longer than $limit"
  }
  if {$fault eq "" && [first_stage [lindex $members end] $clock]} {
    set fault "ends on the synchroniser first stage [[lindex $members end] getName]"
  }
  dict set chain_members $chain $members
  check chain:$chain [expr {$fault eq "" && [llength $members] > 0}] \
    "$clock, [llength $members] flip-flops[expr {$fault ne "" ? ", $fault" : ""}]"
}
check chains_cover [expr {[dict size $chained] == $scan_flops}] "[dict size $chained] of $scan_flops scan flip-flops in chains"

# Compare the chains with the order written for the shift simulation
if {[file exists $chain_file]} {
  set listed [dict create]
  set stream [open $chain_file]
  while {[gets $stream line] >= 0} {
    if {[regexp {^chain (\d+)} $line -> chain]} {
      dict set listed $chain {}
    } elseif {[string trim $line] ne ""} {
      dict lappend listed $chain [string trim $line]
    }
  }
  close $stream
  set same 1
  dict for {chain members} $chain_members {
    set names {}
    foreach inst $members {
      lappend names [string map {\\\[ \[ \\\] \]} [$inst getName]]
    }
    if {![dict exists $listed $chain] || [dict get $listed $chain] ne $names} {
      set same 0
    }
  }
  check chain_file $same "$chain_file matches the traced chains"
} else {
  check chain_file 0 "$chain_file is missing"
}

puts "check_floorplan: $failures failures"
if {$failures > 0} {
  exit 1
}
exit 0
