# Clock tuning

# The tree is balanced and the SRAM clocks are fed in the open timer that sign-off
# uses, on its DEF, because the router's own timer weighs clock wires differently
# and a balance struck there does not hold at sign-off.
set previous_def cts
set all_corners 1
set clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_placement_padding -masters [lindex $tie_cell 0] -left 1 -right 1

# Find the driver of a net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Region buffer above each leaf of the hand-built tree, leaf buffers and clock gates alike
set leaf_regions [dict create]
foreach leaf [core_leaves] {
  lassign $leaf inst output
  set branch [net_driver [[$inst findITerm [lindex [clock_pins $inst] 0]] getNet]]
  set region [net_driver [[$branch findITerm A] getNet]]
  dict set leaf_regions [$inst getName]/$output [$region getName]
}

# Latest leaf of each region
proc region_latest {} {
  set latest [dict create]
  dict for {leaf region} $::leaf_regions {
    set time [arrival $leaf late]
    if {![dict exists $latest $region] || $time > [dict get $latest $region]} {
      dict set latest $region $time
    }
  }
  return $latest
}

# Pads standing ahead of a region buffer, nearest first
proc region_pads {region_inst} {
  set pads {}
  set inst $region_inst
  while {1} {
    set driver [net_driver [[$inst findITerm A] getNet]]
    if {$driver eq "" || ![string match [$region_inst getName]_pad_* [$driver getName]]} {
      return $pads
    }
    lappend pads $driver
    set inst $driver
  }
}

# Delay the early regions by whole buffers ahead of their region buffer, so that every
# region's latest leaf meets the latest region as built. The target stays where it was
# first measured, and pads come off where a region overshoots it: a target taken anew
# each round chases the overshoot of the round before.
estimate_parasitics -placement
set latest [region_latest]
set target [tcl::mathfunc::max {*}[dict values $latest]]
set pad_delay $clock_pad_delay
set pad_count 0
for {set round 0} {$round < $clock_pad_rounds && [dict size $latest] > 0} {incr round} {
  set added 0
  set removed 0
  dict for {region time} $latest {
    set region_inst [$block findInst $region]
    set pads [region_pads $region_inst]
    set change [expr {max(-[llength $pads], int(round(($target - $time) / $pad_delay)))}]
    for {set pad 0} {$pad < $change} {incr pad} {
      set input [$region_inst findITerm A]
      set net [$input getNet]
      $input disconnect
      lassign [$region_inst getLocation] x y
      $input connect [clock_buffer ${region}_pad_[incr pad_count] $clock_pad_cell $x $y $net]
      incr added
    }
    for {set pad 0} {$pad > $change} {incr pad -1} {
      set input [$region_inst findITerm A]
      set pad_net [$input getNet]
      set pad_inst [lindex $pads [expr {-$pad}]]
      set upper [[$pad_inst findITerm A] getNet]
      $input disconnect
      [$pad_inst findITerm A] disconnect
      [$pad_inst findITerm X] disconnect
      odb::dbInst_destroy $pad_inst
      odb::dbNet_destroy $pad_net
      $input connect $upper
      incr removed
    }
  }
  if {$added + $removed == 0} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
  set latest [region_latest]
  set delays {}
  foreach inst [$block getInsts] {
    if {[string match clk_core_region_*_pad_* [$inst getName]]} {
      lappend delays [expr {[arrival [$inst getName]/X late] - [arrival [$inst getName]/A late]}]
    }
  }
  if {[llength $delays] > 0} {
    set pad_delay [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
  }
  puts [format "clock_tune: pad round %d, %d pads added, %d removed, regions' latest leaves %.3f to %.3f ns at ss (aim %.3f), pads of %.3f ns" \
    $round $added $removed [tcl::mathfunc::min {*}[dict values $latest]] [tcl::mathfunc::max {*}[dict values $latest]] $target $pad_delay]
}
foreach inst [$block getInsts] {
  if {[string match clk_core_region_*_pad_* [$inst getName]]} {
    assign_ndr -ndr $clock_ndr -net [[[$inst findITerm X] getNet] getName]
  }
}

# The clk_core buffers that may feed a bank's SRAM gates. Pads are left out, so that the
# routed plan can still take any of them off.
set candidates {}
foreach inst [$block getInsts] {
  set output [$inst findITerm X]
  if {[[$inst getMaster] getName] in [concat $clock_cells $clock_leaf_cell] && $output ne "NULL"
      && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"
      && ![string match *_pad_* [$inst getName]]
      && [clock_source [$inst findITerm A]] eq "clk_core"} {
    lappend candidates $inst
  }
}

# Rank the clk_core nets that pass near a bank's SRAM gates by how near their arrival,
# plus the gates' own delay, comes to the target
proc rank_feeds {gates target delay} {
  global candidates dbu sram_feed_reach
  lassign [[lindex $gates 0] getLocation] here_x here_y
  set ranked {}
  foreach inst $candidates {
    set distance 1e12
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      lassign [[$iterm getInst] getLocation] x y
      set distance [expr {min($distance, abs($x - $here_x) + abs($y - $here_y))}]
    }
    if {$distance / double($dbu) <= $sram_feed_reach} {
      lappend ranked [list [expr {abs([arrival [$inst getName]/X late] + $delay - $target)}] $inst]
    }
  }
  return [lmap item [lsort -real -index 0 $ranked] {lindex $item 1}]
}

# Move a bank's SRAM gates to a feed
proc feed {gates source} {
  foreach gate $gates {
    set input [$gate findITerm CLK]
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect [[$source findITerm X] getNet]
  }
}

# Try the best-ranked feeds, learn each bank's gate delay from the first, and keep
# the feed that came nearest to the offset. The first try takes the gate's budgeted
# delay, so the tap stands higher up the branch than a buffer's would.
set captures [bank_captures]
set gate_list [sram_gates]
set bank_gates [dict create]
foreach item $gate_list {
  dict lappend bank_gates [lindex $item 0] [lindex $item 2]
}
set tried [dict create]
set best [dict create]
set delays [dict create]
for {set round 0} {$round < $sram_feed_rounds} {incr round} {
  estimate_parasitics -placement
  dict for {bank gates} $bank_gates {
    set target [expr {[capture_arrival [dict get $captures $bank] late] - $sram_offset}]
    set delay [expr {[dict exists $delays $bank] ? [dict get $delays $bank] : $sram_gate_delay}]
    set choice ""
    foreach inst [rank_feeds $gates $target $delay] {
      if {![dict exists $tried $bank,$inst]} {
        set choice $inst
        break
      }
    }
    if {$choice eq ""} {
      if {$round == 0} {
        error "clock_tune: no clk_core buffer within $sram_feed_reach um of bank $bank"
      }
      continue
    }
    dict set tried $bank,$choice 1
    feed $gates $choice
  }
  estimate_parasitics -placement
  dict for {bank gates} $bank_gates {
    set source [net_driver [[[lindex $gates 0] findITerm CLK] getNet]]
    set clock [bank_clock_arrival $gate_list $bank late]
    dict set delays $bank [expr {$clock - [arrival [$source getName]/X late]}]
    set error [expr {abs([capture_arrival [dict get $captures $bank] late] - $clock - $sram_offset)}]
    if {![dict exists $best $bank] || $error < [lindex [dict get $best $bank] 0]} {
      dict set best $bank [list $error $source]
    }
  }
}
dict for {bank gates} $bank_gates {
  feed $gates [lindex [dict get $best $bank] 1]
}
detailed_placement
connect_supplies
check_placement

# Report the tuned tree
estimate_parasitics -placement
report_sram_offsets
report_clock_latency
report_clock_skew

write_def $build_dir/clock_tune.def
puts "stage clock_tune written to $build_dir/clock_tune.def"
