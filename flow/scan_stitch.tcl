# Scan chain stitching

set previous_stage global_place
source [file join [file dirname [info script]] setup.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the driver of a net: an output pin or an input port
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return ""
}

# Tell whether a cell only passes one signal on (a buffer or an inverter)
proc one_in_one_out {master} {
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      incr inputs
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      incr outputs
    }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

# Trace a pin's net back through buffers and inverters: {kind name inversions},
# kind being port, register (with its instance), tie or other
proc trace_back {iterm} {
  set inversions 0
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return [list none "" $inversions]
    }
    if {[string match *dbBTerm* $driver]} {
      return [list port [$driver getName] $inversions]
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master getName] in $::clock_gate_masters} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    if {[$master findMTerm $::scan_data_pin] ne "NULL"} {
      return [list register $inst $inversions]
    }
    if {[$master getName] eq [lindex $::tie_cell 0]} {
      return [list tie [$inst getName] $inversions]
    }
    if {![one_in_one_out $master]} {
      return [list other [$inst getName] $inversions]
    }
    if {[string match *inv* [$master getName]]} {
      incr inversions
    }
    set net "NULL"
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        set net [$input getNet]
      }
    }
  }
  return [list none "" $inversions]
}

# Find each scan flip-flop's clock, edge and place
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm $scan_data_pin] eq "NULL"} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set falling 0
  if {$clock_pin eq "NULL"} {
    set clock_pin [$inst findITerm CLK_N]
    set falling 1
  }
  lassign [trace_back $clock_pin] kind clock inversions
  if {$kind ne "port" || $clock ni $chain_clocks} {
    error "scan_stitch: the clock of [$inst getName] traces to $kind $clock, not to a clock port"
  }
  if {($falling + $inversions) % 2} {
    error "scan_stitch: [$inst getName] takes the falling edge, and chains are built for rising edges"
  }
  lassign [$inst getLocation] x y
  dict set flop_clock $inst $clock
  lappend flops [list $inst $clock [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Collect the clocks of the registers in a pin's fan-in, through at most a few hundred gates
proc cone_clocks {iterm} {
  set clocks {}
  set nets [list [$iterm getNet]]
  set seen [dict create]
  while {[llength $nets] > 0 && [dict size $seen] < 400} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    set driver [net_driver $net]
    if {$driver eq "" || [string match *dbBTerm* $driver]} {
      continue
    }
    set inst [$driver getInst]
    if {[dict exists $::flop_clock $inst]} {
      lappend clocks [dict get $::flop_clock $inst]
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        lappend nets [$input getNet]
      }
    }
  }
  return [lsort -unique $clocks]
}

# Mark the first stages of synchronisers: data from another clock's registers, a
# constant behind an asynchronous reset (reset synchronisers), or a name that settings give
set first_stage [dict create]
foreach flop $flops {
  lassign $flop inst clock
  set data [$inst findITerm D]
  lassign [trace_back $data] kind source
  set first 0
  if {[llength [lsearch -all -inline -not -exact [cone_clocks $data] $clock]] > 0} {
    set first 1
  }
  if {$kind eq "tie" && ([$inst findITerm RESET_B] ne "NULL" || [$inst findITerm SET_B] ne "NULL")} {
    set first 1
  }
  if {$sync_first_regexp ne "" && [regexp $sync_first_regexp [$inst getName]]} {
    set first 1
  }
  if {$first} {
    dict set first_stage $inst 1
  }
}
puts "scan_stitch: [llength $flops] flip-flops, [dict size $first_stage] synchroniser first stages"

# Order flip-flops in strips from north to south, serpentine within each strip
set die_top [expr {[[$block getDieArea] yMax] / double($dbu)}]
proc serpentine {flop_list} {
  set keyed {}
  foreach flop $flop_list {
    lassign $flop inst clock x y
    set strip [expr {int(($::die_top - $y) / $::chain_strip)}]
    set along [expr {$strip % 2 ? -$x : $x}]
    lappend keyed [list $strip $along $inst]
  }
  set order {}
  foreach item [lsort -index 0 -integer [lsort -index 1 -real $keyed]] {
    lappend order [lindex $item 2]
  }
  return $order
}

# Sort the flip-flops by clock
set by_clock [dict create]
foreach flop $flops {
  dict lappend by_clock [lindex $flop 1] $flop
}
foreach {clock chain} $single_chains {
  if {![dict exists $by_clock $clock]} {
    error "scan_stitch: no flip-flops on $clock for chain $chain"
  }
}
set chain_clock [dict create]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  dict set chain_clock $chain clk_core
}
foreach {clock chain} $single_chains {
  dict set chain_clock $chain $clock
}

# Take the flip-flop of a clock nearest to a scan port out of its pool
proc take_nearest {clock port {skip_first 0}} {
  global by_clock first_stage dbu
  set box [[lindex [[$::block findBTerm $port] getBPins] 0] getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set py [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set best -1
  set best_distance 1e12
  set index 0
  foreach flop [dict get $by_clock $clock] {
    lassign $flop inst clock x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$distance < $best_distance && !($skip_first && [dict exists $first_stage $inst])} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  if {$best < 0} {
    error "scan_stitch: no flip-flop on $clock can start or end at $port"
  }
  set flop [lindex [dict get $by_clock $clock] $best]
  dict set by_clock $clock [lreplace [dict get $by_clock $clock] $best $best]
  return [lindex $flop 0]
}

# Begin and end each chain at the flip-flops nearest its ports, so that the long
# wires lie inside the chain and not on the port paths; a chain never ends on a
# synchroniser first stage
set heads [dict create]
set tails [dict create]
dict for {chain clock} $chain_clock {
  dict set tails $chain [take_nearest $clock "$scan_out_port\[$chain\]" 1]
  dict set heads $chain [take_nearest $clock "$scan_in_port\[$chain\]"]
}

# Cut the clk_core order into equal chains; the others get one chain each
set core_order [serpentine [dict get $by_clock clk_core]]
set core_count [expr {[llength $core_order] + 2 * $core_chains}]
if {$core_count > $core_chains * $core_chain_max} {
  error "scan_stitch: $core_count clk_core flip-flops do not fit $core_chains chains of $core_chain_max"
}
set stitched {}
set start 0
dict for {chain clock} $chain_clock {
  if {$clock eq "clk_core"} {
    set end [expr {($chain + 1) * [llength $core_order] / $core_chains}]
    set body [lrange $core_order $start [expr {$end - 1}]]
    set start $end
  } else {
    set body [serpentine [dict get $by_clock $clock]]
  }
  lappend stitched $chain $clock [concat [list [dict get $heads $chain]] $body [list [dict get $tails $chain]]]
}

# Connect a net to a pin, making the net if the pin has none
proc pin_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $iterm connect $net
  }
  return $net
}

# Free the tie net for stitching
set tie_net [$block findNet scan_data_tie]
$tie_net setDoNotTouch 0

# Stitch: scan_in to the first SCD, each Q to the next SCD, the last Q to scan_out,
# and list each chain from scan_in to scan_out under the netlist's names
file mkdir [file dirname $chain_file]
set listing [open $chain_file w]
set dead {}
foreach {chain clock members} $stitched {
  set in_port [$block findBTerm "$scan_in_port\[$chain\]"]
  set out_port [$block findBTerm "$scan_out_port\[$chain\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    error "scan_stitch: no ports for chain $chain"
  }
  set port_net [$in_port getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "$scan_in_port\[$chain\]"]
    $in_port connect $port_net
  }

  # Take scan_in through a buffer of its own to the first flip-flop
  set net [odb::dbNet_create $block "scan_in_buffered_$chain"]
  set in_buffer [odb::dbInst_create $block [$db findMaster $scan_port_buffer] "scan_in_buffer_$chain"]
  foreach iterm [$in_buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $port_net
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  $in_buffer setLocation {*}[[lindex $members 0] getLocation]
  $in_buffer setPlacementStatus PLACED

  foreach inst $members {
    set data [$inst findITerm $scan_data_pin]
    $data disconnect
    $data connect $net
    set net [pin_net [$inst findITerm Q] "[$inst getName]_scan_q"]
  }

  # Drive scan_out through a buffer of its own, in place of the constant
  set out_net [$out_port getNet]
  if {$out_net eq "NULL"} {
    set out_net [odb::dbNet_create $block "$scan_out_port\[$chain\]"]
    $out_port connect $out_net
  }
  set old [net_driver $out_net]
  if {$old ne ""} {
    lappend dead [[$old getInst] getName]
    $old disconnect
  }
  set buffer [odb::dbInst_create $block [$db findMaster $scan_port_buffer] "scan_out_buffer_$chain"]
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $net
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $out_net
    }
  }
  $buffer setLocation {*}[[lindex $members end] getLocation]
  $buffer setPlacementStatus PLACED

  puts $listing "chain $chain $clock [llength $members] $scan_in_port\[$chain\] $scan_out_port\[$chain\]"
  foreach inst $members {
    puts $listing "  [string map {\\\[ \[ \\\] \]} [$inst getName]]"
  }
  puts [format "scan_stitch: chain %2d on %-8s %5d flip-flops" $chain $clock [llength $members]]
}
close $listing
puts "scan_stitch: chain order written to $chain_file"

# Remove the scan data tie and the cells that drove scan_out before
foreach iterm [$tie_net getITerms] {
  lappend dead [[$iterm getInst] getName]
}
while {[llength $dead] > 0} {
  set inst [$block findInst [lindex $dead 0]]
  set dead [lrange $dead 1 end]
  if {$inst eq "NULL"} {
    continue
  }
  set loads 0
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      incr loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
    } else {
      lappend inputs $net
    }
  }
  if {$loads > 0} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$iterm isOutputSignal]} {
      $iterm disconnect
      odb::dbNet_destroy $net
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    set driver [net_driver $net]
    if {$driver ne "" && ![string match *dbBTerm* $driver]} {
      lappend dead [[$driver getInst] getName]
    }
  }
}
if {[$block findNet scan_data_tie] ne "NULL"} {
  error "scan_stitch: scan data tie still has loads"
}

# Join the new buffers to the supplies; the database does not keep the rules
connect_supplies

write_stage stitch
