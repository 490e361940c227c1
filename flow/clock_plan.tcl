# Clock plan on the routed tree

# Measures the routed clk_core tree in the open timer that sign-off uses, on wires
# extracted as sign-off extracts them, and writes the pad buffers that each region
# gains or loses and the feed of each bank's SRAM gates, for the engineering change to apply.
set previous_def detail_route
set all_corners 1
set clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Extract each corner with the kit's rules for its side of the spread and its via resistances
dict for {layer ohms} $via_resistance {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
dict for {corner rules} $extraction_rules {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  write_spef $build_dir/clock_plan_$corner.spef
}
dict for {corner rules} $extraction_rules {
  read_spef -corner $corner $build_dir/clock_plan_$corner.spef
}

# Find the driver of a net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Pads standing ahead of a region buffer that can come off. A pad whose output also
# feeds SRAM gates stays, and so do the pads above it.
proc pad_count {region} {
  set count 0
  set inst [[ord::get_db_block] findInst $region]
  while {1} {
    set net [[$inst findITerm A] getNet]
    set driver [net_driver $net]
    if {$driver eq "" || ![string match ${region}_pad_* [$driver getName]] || [llength [$net getITerms]] > 2} {
      return $count
    }
    incr count
    set inst $driver
  }
}

# Region above a leaf, branch or region buffer of the hand-built tree, or nothing
proc region_of {inst} {
  for {set depth 0} {$depth < 3 && $inst ne ""} {incr depth} {
    if {[regexp {^clk_core_region_[0-9]+$} [$inst getName]]} {
      return [$inst getName]
    }
    if {![regexp {^clk_core_(leaf|branch)_} [$inst getName]] && [[$inst getMaster] getName] ni $::clock_gate_masters} {
      return ""
    }
    set inst [net_driver [[$inst findITerm [lindex [clock_pins $inst] 0]] getNet]]
  }
  return ""
}

# Late arrival at a buffer's output once the planned pads stand
proc planned_arrival {inst} {
  set shift 0.0
  set region [region_of $inst]
  if {$region ne "" && [dict exists $::pads $region]} {
    set shift [expr {[dict get $::pads $region] * $::pad_delay}]
  }
  return [expr {[arrival [$inst getName]/[lindex [clock_pins $inst] 1] late] + $shift}]
}

# Latest leaf of each region, and the pads ahead of each region buffer
set latest [dict create]
set pad_delays {}
foreach leaf [core_leaves] {
  lassign $leaf inst output
  set branch [net_driver [[$inst findITerm [lindex [clock_pins $inst] 0]] getNet]]
  set region [[net_driver [[$branch findITerm A] getNet]] getName]
  set time [arrival [$inst getName]/$output late]
  if {![dict exists $latest $region] || $time > [dict get $latest $region]} {
    dict set latest $region $time
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^clk_core_region_[0-9]+_pad_} $name]} {
    lappend pad_delays [expr {[arrival $name/X late] - [arrival $name/A late]}]
  }
}
set pad_delay [expr {[llength $pad_delays] ? [tcl::mathop::+ {*}$pad_delays] / [llength $pad_delays] : $clock_pad_delay}]

# Aim every region at the earliest time that the latest can reach with all its pads taken
# off, and pad or unpad each towards it. Counts round down from 0.35 of a pad over, so a
# region overshoots the aim by a third of a pad at most, and never past the latest limit.
set plan [open $build_dir/clock_plan.txt w]
set pads [dict create]
if {[dict size $latest] > 0} {
  set target 0.0
  dict for {region time} $latest {
    set target [expr {max($target, $time - [pad_count $region] * $pad_delay)}]
  }
  dict for {region time} $latest {
    set count [expr {int(floor(($target - $time) / $pad_delay + 0.35))}]
    set count [expr {max($count, -[pad_count $region])}]
    while {$count > 0 && $time + $count * $pad_delay > $clock_latest_limit} {
      incr count -1
    }
    if {$count != 0} {
      puts $plan "pad $region $count"
      dict set pads $region $count
    }
  }
  set times [lsort -real [dict values $latest]]
  puts [format "clock_plan: regions' latest leaves %.3f to %.3f ns at ss, aimed at %.3f, pads of %.3f ns" \
    [lindex $times 0] [lindex $times end] $target $pad_delay]
}

# Feed each bank's SRAM gates from the clk_core net whose arrival puts clk0 the offset
# ahead of the bank's capture registers, allowing for the region pads above
set captures [bank_captures]
set gate_list [sram_gates]
set bank_gates [dict create]
foreach item $gate_list {
  dict lappend bank_gates [lindex $item 0] [lindex $item 2]
}
dict for {bank gates} $bank_gates {
  set gate [lindex $gates 0]
  set source [net_driver [[$gate findITerm CLK] getNet]]
  set clock_arrival [bank_clock_arrival $gate_list $bank late]
  set delay [expr {$clock_arrival - [arrival [$source getName]/X late]}]
  set sum 0.0
  foreach pin [dict get $captures $bank] {
    set leaf [net_driver [[[$block findInst [string range $pin 0 end-4]] findITerm CLK] getNet]]
    set sum [expr {$sum + [arrival $pin late] + [planned_arrival $leaf] - [arrival [$leaf getName]/[lindex [clock_pins $leaf] 1] late]}]
  }
  set target [expr {$sum / [llength [dict get $captures $bank]] - $sram_offset}]
  lassign [$gate getLocation] here_x here_y
  set best $source
  set best_error [expr {abs([planned_arrival $source] + $delay - $target)}]
  foreach candidate [$block getInsts] {
    set output [$candidate findITerm X]
    if {![string match clk_core_* [$candidate getName]] || [string match *_pad_* [$candidate getName]]
        || $output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set distance 1e12
    foreach iterm [[$output getNet] getITerms] {
      lassign [[$iterm getInst] getLocation] x y
      set distance [expr {min($distance, abs($x - $here_x) + abs($y - $here_y))}]
    }
    if {$distance / double($dbu) > $sram_feed_reach} {
      continue
    }
    set error [expr {abs([planned_arrival $candidate] + $delay - $target)}]
    if {$error < $best_error - 0.02} {
      set best $candidate
      set best_error $error
    }
  }
  puts [format "clock_plan: bank %d offset %.3f ns, feed %s for an offset of about %.3f ns" $bank \
    [expr {[capture_arrival [dict get $captures $bank] late] - $clock_arrival}] [$best getName] \
    [expr {$sram_offset - ([planned_arrival $best] + $delay - $target)}]]
  if {$best ne $source} {
    puts $plan "feed $bank [$best getName]"
  }
}
close $plan

report_sram_offsets
report_clock_latency
puts "stage clock_plan written to $build_dir/clock_plan.txt"
