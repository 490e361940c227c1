# Clock tree

set previous_stage detail_place
set all_corners 1
source [file join [file dirname [info script]] setup.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Join the scan output buffers and earlier repair cells to the supplies
connect_supplies
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_placement_padding -masters [lindex $tie_cell 0] -left 1 -right 1
create_ndr -name $clock_ndr -width {met3:met4 *2} -spacing {met3:met4 *2}

# Take the SRAM clock gates off clk_core; they are hung back on the built tree with their offset
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend srams $inst
  }
}
set sram_gate_list [sram_gates]
foreach item $sram_gate_list {
  [[lindex $item 2] findITerm CLK] disconnect
}

# Find the logic band between the SRAM rows
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
set band_bottom [$core yMin]
set band_top [$core yMax]
foreach sram $srams {
  set box [$sram getBBox]
  if {[$box yMax] < $core_middle} {
    set band_bottom [expr {max($band_bottom, [$box yMax])}]
  } else {
    set band_top [expr {min($band_top, [$box yMin])}]
  }
}
set band_middle [expr {($band_bottom + $band_top) / 2}]

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Run a string of buffers from one point towards another; the net returned reaches the far point
set trunk_count 0
proc trunk_segment {net x0 y0 x1 y1 count} {
  global trunk_cell trunk_count
  for {set step 0} {$step < $count} {incr step} {
    set x [expr {$x0 + ($x1 - $x0) * $step / double($count)}]
    set y [expr {$y0 + ($y1 - $y0) * $step / double($count)}]
    set net [clock_buffer clk_core_trunk_[incr trunk_count] $trunk_cell $x $y $net]
  }
  return $net
}

# Split placed items {x y item} across their longer side until each part is small enough: in
# halves, or with 'full' at a multiple of the count, so that the parts come near the count
proc split_groups {items max_count max_span {full 0}} {
  set groups {}
  set stack [list $items]
  while {[llength $stack] > 0} {
    set group [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    set xs [lmap item $group {lindex $item 0}]
    set ys [lmap item $group {lindex $item 1}]
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $group] <= $max_count && $dx + $dy <= $max_span * $::dbu} {
      lappend groups $group
      continue
    }
    set sorted [lsort -real -index [expr {$dx >= $dy ? 0 : 1}] $group]
    set half [expr {[llength $sorted] / 2}]
    set parts [expr {int(ceil([llength $sorted] / double($max_count)))}]
    if {$full && $parts > 1} {
      set half [expr {int(round([llength $sorted] * ($parts / 2) / double($parts)))}]
    }
    lappend stack [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]
  }
  return $groups
}

# Middle of a group of placed items
proc centroid {group} {
  set x 0.0
  set y 0.0
  foreach item $group {
    set x [expr {$x + [lindex $item 0]}]
    set y [expr {$y + [lindex $item 1]}]
  }
  return [list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
}

# Move a placed cell to the nearest row and site
proc place_near {inst x y} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site [[lindex [$block getRows] 0] getSite]
  set row_height [$site getHeight]
  set rows [expr {round(($y - [$core yMin]) / double($row_height))}]
  set rows [expr {max(0, min($rows, ([$core yMax] - [$core yMin]) / $row_height - 1))}]
  set row_y [expr {[$core yMin] + $rows * $row_height}]
  set sites [expr {round(($x - [[$inst getMaster] getWidth] / 2 - [$core xMin]) / double([$site getWidth]))}]
  foreach row [$block getRows] {
    if {[lindex [$row getOrigin] 1] == $row_y} {
      $inst setOrient [$row getOrient]
      break
    }
  }
  $inst setLocation [expr {[$core xMin] + $sites * [$site getWidth]}] $row_y
  $inst setPlacementStatus PLACED
}

# Clone each clock gate by load: one clone for each group of nearby registers, at their centre
set gate_count 0
set clone_count 0
set largest_load 0
set gate_master [$db findMaster $clock_gate_cell]
foreach gate [$block getInsts] {
  if {[[$gate getMaster] getName] ni $clock_gate_masters || [is_sram_gate $gate]} {
    continue
  }
  incr gate_count
  if {[[$gate getMaster] getName] ne $clock_gate_cell} {
    $gate swapMaster $gate_master
  }
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      lappend sinks [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}] $iterm]
    }
  }
  set index 0
  foreach group [split_groups $sinks $clock_gate_sinks $clock_gate_span 1] {
    set largest_load [expr {max($largest_load, [llength $group])}]
    set clone $gate
    if {$index > 0} {
      set clone [odb::dbInst_create $block $gate_master "[$gate getName]_clone_$index"]
      foreach pin {CLK GATE SCE} {
        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$gate getName]_clone_${index}_clk"]
      $net setSigType CLOCK
      [$clone findITerm GCLK] connect $net
      foreach sink $group {
        [lindex $sink 2] disconnect
        [lindex $sink 2] connect $net
      }
      incr clone_count
    }
    place_near $clone {*}[centroid $group]
    incr index
  }
}
puts "cts: $gate_count clock gates, $clone_count clones added, at most $largest_load registers behind one"

# Build the clk_core tree by hand, or leave it to the builder
set tree_nets {}
if {$hand_tree} {
  # Free the clk_core port net of its sinks; clock gates stand as leaves of their own
  set port_net [[$block findBTerm clk_core] getNet]
  set sinks {}
  set gate_points {}
  foreach iterm [$port_net getITerms] {
    set box [[$iterm getInst] getBBox]
    set point [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    if {[[[$iterm getInst] getMaster] getName] in $clock_gate_masters} {
      lappend gate_points [concat $point [list {} $iterm]]
    } else {
      lappend sinks [concat $point [list $iterm]]
    }
    $iterm disconnect
  }

  # Group the sinks under leaf buffers, the leaves and gates under branch buffers and those under region buffers
  set leaves [split_groups $sinks $clock_leaf_sinks $clock_leaf_span]
  set leaf_points [concat [lmap group $leaves {concat [centroid $group] [list $group {}]}] $gate_points]
  set branches [split_groups $leaf_points $clock_branch_loads $clock_branch_span]
  set branch_points [lmap group $branches {concat [centroid $group] [list $group]}]
  set regions [split_groups $branch_points $clock_region_loads $clock_region_span]

  # Run the trunk from the pin down the gap to the band's centre
  set pin_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set top_y [expr {[$core yMax] - $row_height}]
  set center_x [expr {([$core xMin] + [$core xMax]) / 2}]
  set trunk_length [expr {(abs($center_x - $pin_x) + abs($band_middle - $top_y)) / double($dbu)}]
  set center_net [trunk_segment $port_net $pin_x $top_y $center_x $band_middle \
    [expr {int(ceil($trunk_length / $trunk_step))}]]

  # Fork the trunk at the centre, so that no net there drives more than a few leg buffers.
  # One net driving every leg start had a slew of 0.8 ns at ss, which slowed its driver
  # and every first leg buffer by about 0.4 ns each.
  set by_angle [lsort -real -index 0 [lmap region $regions {
    lassign [centroid $region] x y
    list [expr {atan2($y - $band_middle, $x - $center_x)}] $region
  }]]
  set fork_count [expr {int(ceil([llength $regions] / double($clock_fork_loads)))}]
  set fork_size [expr {int(ceil([llength $regions] / double($fork_count)))}]
  set fork_nets {}
  for {set fork 0} {$fork < $fork_count} {incr fork} {
    lappend fork_nets [clock_buffer clk_core_trunk_fork_$fork $trunk_cell $center_x $band_middle $center_net]
  }

  # Give every leg from the centre to a region the same number of buffers, so that
  # the legs differ only in wire
  set longest 0.0
  foreach region $regions {
    lassign [centroid $region] x y
    set longest [expr {max($longest, (abs($x - $center_x) + abs($y - $band_middle)) / double($dbu))}]
  }
  set leg_count [expr {max(1, int(ceil($longest / $leg_step)))}]
  set counts [dict create region 0 branch 0 leaf 0 gate 0]
  set leg 0
  foreach item $by_angle {
    set region [lindex $item 1]
    set fork_net [lindex $fork_nets [expr {$leg / $fork_size}]]
    incr leg
    lassign [centroid $region] x y
    set leg_net [trunk_segment $fork_net $center_x $band_middle $x $y $leg_count]
    set region_net [clock_buffer clk_core_region_[dict get $counts region] $trunk_cell $x $y $leg_net]
    dict incr counts region
    foreach branch $region {
      lassign $branch bx by leaves_here
      set branch_net [clock_buffer clk_core_branch_[dict get $counts branch] $trunk_cell $bx $by $region_net]
      dict incr counts branch
      foreach leaf $leaves_here {
        lassign $leaf lx ly sinks_here gate_pin
        if {$gate_pin ne ""} {
          $gate_pin connect $branch_net
          dict incr counts gate
          continue
        }
        set leaf_net [clock_buffer clk_core_leaf_[dict get $counts leaf] $clock_leaf_cell $lx $ly $branch_net]
        dict incr counts leaf
        foreach sink $sinks_here {
          [lindex $sink 2] connect $leaf_net
        }
      }
    }
  }
  puts [format "cts: clk_core by hand, trunk %.0f um, %d forks, %d regions on legs of %d buffers (longest %.0f um), %d branches, %d leaves and %d gates" \
    $trunk_length $fork_count [llength $regions] $leg_count $longest [dict get $counts branch] [dict get $counts leaf] [dict get $counts gate]]

} else {
  lappend tree_nets [[[$block findBTerm clk_core] getNet] getName]
}

# Build the trees, clk_bx and clk_cav at their own edges
lappend tree_nets [[[$block findBTerm clk_bx] getNet] getName] [[[$block findBTerm clk_cav] getNet] getName]
clock_tree_synthesis -clk_nets $tree_nets -root_buf $clock_root_cell -buf_list $clock_cells -max_skew $clock_max_skew \
  -apply_ndr full

# Route every clock net that drives no register at double width and spacing
set clock_buffers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set output [$inst findITerm X]
  if {[$master getName] ni [concat $clock_cells $clock_leaf_cell] || $output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  set net [$output getNet]
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  lappend clock_buffers $inst
  set inner 1
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ni [concat $clock_cells $clock_gate_masters]} {
      set inner 0
    }
  }
  if {$inner} {
    assign_ndr -ndr $clock_ndr -net [$net getName]
  }
}
foreach port {clk_core clk_bx clk_cav} {
  assign_ndr -ndr $clock_ndr -net [[[$block findBTerm $port] getNet] getName]
}
detailed_placement

# Stand each bank's two SRAM clock gates in the place of release 1.1's leaf buffer, at the
# mouth of the pair's channel between the two clk0 pins, each a few rows towards its own
# pin. Gates beside their pins, 155 um apart, drew the feed net out to both and slowed
# every other leaf of the region that fed them.
set gate_master [$db findMaster $clock_gate_cell]
set bank_pins [dict create]
foreach item $sram_gate_list {
  lassign $item bank half gate clock
  dict lappend bank_pins $bank [[[$block findInst [file dirname $clock]] findITerm clk0] getBBox]
}
foreach item $sram_gate_list {
  lassign $item bank half gate clock
  if {[[$gate getMaster] getName] ne $clock_gate_cell} {
    $gate swapMaster $gate_master
  }
  set x 1e12
  set y 0
  foreach box [dict get $bank_pins $bank] {
    set x [expr {min($x, [$box xMin])}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / [llength [dict get $bank_pins $bank]]}]
  }
  set box [[[$block findInst [file dirname $clock]] findITerm clk0] getBBox]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set step [expr {$sram_gate_rows * $row_height * ($pin_y >= $y ? 1 : -1)}]
  place_near $gate [expr {$x - round($sram_gate_gap * $dbu)}] [expr {$y + $step}]
}
detailed_placement
connect_supplies
check_placement

write_stage cts
