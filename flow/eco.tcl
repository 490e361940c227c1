# Engineering change on the routed design

set previous_stage detail_route
set all_corners 1
set clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

# Judge and repair in plain timing. On one routed layout it read the worst setup and hold within
# 0.015 ns of sign-off's, where the aimed timing read the worst setup 1.5 ns short.
plain_timing

set block [ord::get_db_block]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_placement_padding -masters [lindex $tie_cell 0] -left 1 -right 1

# Extract each corner in the extractor that sign-off uses, on this stage's DEF. The router's
# own extraction read about 15% more wire capacitance on the clock trunk, which put the latest
# clk_core sink 0.16 ns later than sign-off's parasitics do.
set extract_script [file join [file dirname [info script]] extract.tcl]
proc extract_corners {} {
  write_def $::build_dir/eco_extract.def
  exec env EXTRACT_DEF=$::build_dir/eco_extract.def EXTRACT_PREFIX=$::build_dir/eco \
    $::env(EXTRACTOR) -exit $::extract_script >& $::build_dir/logs/eco_extract.log
  dict for {corner rules} $::extraction_rules {
    read_spef -corner $corner $::build_dir/eco_$corner.spef
  }
}

# Time the routed wires: sign-off's parasitics where a run left them, else our own extraction
file mkdir $build_dir/reports
set signoff_spef [dict create]
foreach corner [expr {$eco_spef_dir eq "" ? {} : [dict keys $timing_corners]}] {
  set found [glob -nocomplain $eco_spef_dir/*$corner*.spef]
  if {[llength $found] == 1} {
    dict set signoff_spef $corner [lindex $found 0]
  }
}
if {[dict size $signoff_spef] == [dict size $timing_corners]} {
  dict for {corner spef} $signoff_spef {
    puts "eco: reading $spef for $corner"
    read_spef -corner $corner $spef
  }
} else {
  extract_corners
}

# Judge the misses: hold, and slew, load and fanout with the margin that sign-off's
# heavier extraction needs; write the limits report of the round
proc limit_misses {round} {
  set report $::build_dir/reports/eco_$round.limits.rpt
  set_max_transition [expr {$::sdc_max_slew * (1.0 - $::eco_slew_margin / 100.0)}] [current_design]
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report
  set_max_transition $::sdc_max_slew [current_design]
  set stream [open $report]
  set missed [regexp {VIOLATED} [read $stream]]
  close $stream
  return $missed
}

# Note each net's pins and places
proc net_shape {net} {
  set items {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend items "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]:[[$inst getMaster] getName]"
  }
  return [lsort $items]
}

# Read the clock plan: pads to add ahead of (or take off) each region buffer, and SRAM feeds
set plan {}
if {[file exists $build_dir/clock_plan.txt]} {
  set stream [open $build_dir/clock_plan.txt]
  set plan [split [string trim [read $stream]] "\n"]
  close $stream
}
puts "eco: clock plan of [llength $plan] edits"

# Apply the clock plan; the tree's cells and nets are freed for it and held again after
proc apply_clock_plan {plan} {
  set block [ord::get_db_block]
  set pad_count 0
  foreach line $plan {
    lassign $line kind name value
    if {$kind eq "pad"} {
      set region [$block findInst $name]
      $region setDoNotTouch 0
      for {set pad 0} {$pad < $value} {incr pad} {
        set input [$region findITerm A]
        set net [$input getNet]
        $net setDoNotTouch 0
        $input disconnect
        lassign [$region getLocation] x y
        set output [clock_buffer ${name}_eco_pad_[incr pad_count] $::clock_pad_cell $x $y $net]
        $input connect $output
        assign_ndr -ndr $::clock_ndr -net [$output getName]
      }
      for {set pad 0} {$pad > $value} {incr pad -1} {
        set input [$region findITerm A]
        set pad_net [$input getNet]
        set pad_inst ""
        foreach iterm [$pad_net getITerms] {
          if {[$iterm isOutputSignal]} {
            set pad_inst [$iterm getInst]
          }
        }
        set upper [[$pad_inst findITerm A] getNet]
        $upper setDoNotTouch 0
        $pad_net setDoNotTouch 0
        $pad_inst setDoNotTouch 0
        $input disconnect
        [$pad_inst findITerm A] disconnect
        [$pad_inst findITerm X] disconnect
        odb::dbInst_destroy $pad_inst
        odb::dbNet_destroy $pad_net
        $input connect $upper
      }
    } elseif {$kind eq "feed"} {
      set source [[[$block findInst $value] findITerm X] getNet]
      [$block findInst $value] setDoNotTouch 0
      $source setDoNotTouch 0
      foreach item [sram_gates] {
        lassign $item bank half gate
        if {$bank ne $name} {
          continue
        }
        $gate setDoNotTouch 0
        set input [$gate findITerm CLK]
        [$input getNet] setDoNotTouch 0
        $input disconnect
        $input connect $source
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[string match clk_core_* [$inst getName]]} {
      $inst setDoNotTouch 1
      [[$inst findITerm A] getNet] setDoNotTouch 1
      [[$inst findITerm X] getNet] setDoNotTouch 1
    }
  }
  foreach item [sram_gates] {
    set gate [lindex $item 2]
    $gate setDoNotTouch 1
    [[$gate findITerm CLK] getNet] setDoNotTouch 1
    [[$gate findITerm GCLK] getNet] setDoNotTouch 1
  }
  puts "eco: clock plan applied"
}

# Feed again each bank whose worse half lies off the offset by more than the tolerance less a
# margin, timed on this stage's own extraction. A bank's two SRAM gates share their feed and
# their capture registers can stand 0.14 ns apart, so a feed is judged by the worse half. A
# feed that moves also changes the load of the nets it leaves and joins, so each round checks again.
proc half_offsets {pins gates bank} {
  set halves [dict create]
  foreach pin $pins {
    regexp $::capture_regexp $pin -> pin_bank half
    dict lappend halves $half $pin
  }
  set offsets {}
  foreach item $gates {
    lassign $item gate_bank half gate clock
    if {$gate_bank eq $bank && [dict exists $halves $half]} {
      lappend offsets [expr {[capture_arrival [dict get $halves $half] late] - [arrival $clock late]}]
    }
  }
  return $offsets
}

set feed_history [dict create]
proc sram_refeeds {last} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set gates [sram_gates]
  set edits {}
  dict for {bank pins} [bank_captures] {
    set gate ""
    foreach item $gates {
      if {[lindex $item 0] eq $bank} {
        set gate [lindex $item 2]
      }
    }
    set source ""
    foreach iterm [[[$gate findITerm CLK] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set source [$iterm getInst]
      }
    }
    set offsets [half_offsets $pins $gates $bank]
    set error [tcl::mathfunc::max {*}[lmap offset $offsets {expr {abs($offset - $::sram_offset)}}]]
    dict set ::feed_history $bank [$source getName] $error
    if {$error <= $::sram_offset_tolerance - $::sram_refeed_margin} {
      continue
    }

    # Go back to the best feed measured so far when no untried one is predicted nearer, and
    # try none in the last round, whose result no later round would judge. Two feeds of one
    # bank alternated on predictions that the moved loads then missed.
    set tried [dict get $::feed_history $bank]
    set returned [lindex [lsort -real -stride 2 -index 1 $tried] 0]
    if {$last} {
      if {$returned ne [$source getName] && [dict get $tried $returned] < $error - 0.01} {
        puts [format "eco: bank %s fed again from %s, measured %.3f ns off" $bank $returned [dict get $tried $returned]]
        lappend edits "feed $bank $returned"
      }
      continue
    }
    set feed_arrival [arrival [$source getName]/X late]
    lassign [$gate getLocation] here_x here_y
    set best ""
    set best_error [expr {$error - 0.02}]
    foreach candidate [$block getInsts] {
      set name [$candidate getName]
      set output [$candidate findITerm X]
      if {![string match clk_core_* $name] || [string match *_pad_* $name] || $output eq "NULL" || [$output getNet] eq "NULL"
          || [dict exists $tried $name]} {
        continue
      }
      set distance 1e12
      foreach iterm [[$output getNet] getITerms] {
        lassign [[$iterm getInst] getLocation] x y
        set distance [expr {min($distance, abs($x - $here_x) + abs($y - $here_y))}]
      }
      if {$distance / double($dbu) > $::sram_feed_reach} {
        continue
      }
      set shift [expr {[arrival $name/X late] - $feed_arrival}]
      set candidate_error [tcl::mathfunc::max {*}[lmap offset $offsets {expr {abs($offset - $shift - $::sram_offset)}}]]
      if {$candidate_error < $best_error} {
        set best $name
        set best_error $candidate_error
      }
    }
    set shown [join [lmap offset $offsets {format %.3f $offset}] " and "]
    if {$best eq "" && $returned ne [$source getName] && [dict get $tried $returned] < $error - 0.01} {
      puts [format "eco: bank %s offsets %s ns, fed again from %s, measured %.3f ns off" $bank $shown $returned [dict get $tried $returned]]
      lappend edits "feed $bank $returned"
    } elseif {$best eq ""} {
      puts "eco: bank $bank offsets $shown ns, no nearer feed"
    } else {
      puts [format "eco: bank %s offsets %s ns, fed again from %s for at most %.3f ns off" $bank $shown $best $best_error]
      lappend edits "feed $bank $best"
    }
  }
  return $edits
}

# Mend in rounds: each round's rerouted nets can detour round the streets and need
# buffers of their own in the next
for {set round 0} {$round < $eco_rounds} {incr round} {
  set setup_slack [sta::worst_slack -max]
  set hold_slack [sta::worst_slack -min]
  set missed [limit_misses $round]
  puts [format "eco: round %d, setup slack %.3f ns, hold slack %.3f ns, limits %s" $round $setup_slack $hold_slack \
    [expr {$missed ? "missed" : "met"}]]
  if {$round == 0} {
    report_clock_latency
    report_sram_offsets
  }
  set refeeds {}
  if {$round > 0} {
    set refeeds [sram_refeeds [expr {$round == $eco_rounds - 1}]]
  }
  if {$hold_slack >= $eco_hold_margin && !$missed && ($round > 0 || [llength $plan] == 0) && [llength $refeeds] == 0
      && ($round > 1 || $setup_slack >= $eco_setup_margin || $setup_slack < -$eco_setup_reach)} {
    puts "eco: nothing to mend"
    break
  }

  set before [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK}} {
      dict set before [$net getName] [net_shape $net]
    }
  }

  # Apply the clock plan in the first round, and the new SRAM feeds in the second
  global_route -start_incremental
  if {$round == 0 && [llength $plan] > 0} {
    apply_clock_plan $plan
  }
  if {[llength $refeeds] > 0} {
    apply_clock_plan $refeeds
  }

  # Hold every placed cell but the new pads; only new and resized cells may move
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match *_eco_pad_* [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }

  # Repair limits in every round, and setup within reach in the first and in the one after
  # the clock plan, whose pads move the capture edges
  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin -max_wire_length $max_wire_length
  if {$round <= 1 && $setup_slack < $eco_setup_margin && $setup_slack >= -$eco_setup_reach} {
    repair_timing -setup -setup_margin $eco_setup_margin
  }
  if {[sta::worst_slack -min] < $eco_hold_margin} {
    repair_timing -hold -hold_margin $eco_hold_margin
  }
  foreach inst $held {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  detailed_placement
  connect_supplies

  # Drop the wires of every net whose pins changed or moved
  set touched 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set name [$net getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [net_shape $net]} {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr touched
    }
  }
  puts "eco: round $round, $touched nets rerouted"
  global_route -end_incremental
  detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
    -output_drc $build_dir/reports/eco_$round.drc.rpt
  check_antennas
  extract_corners
}
puts [format "eco: final setup slack %.3f ns, hold slack %.3f ns" [sta::worst_slack -max] [sta::worst_slack -min]]
report_clock_latency
report_sram_offsets

write_stage eco
