# Design setup

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

# Read the views, at the slow corner alone or, once the tree is built, at each corner
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
if {[info exists all_corners] && $all_corners} {
  define_corners {*}[dict keys $timing_corners]
  dict for {corner lib} $timing_corners {
    read_liberty -corner $corner $lib
    read_liberty -corner $corner $sram_lib
  }
} else {
  read_liberty $slow_lib
  read_liberty $sram_lib
}

# Read the constraints of the functional mode
# The SDC holds scan_en at 0. Free it again, so that the shift paths along the chains get hold repair,
# and leave the setup of its way into the clk_bx and clk_cav chains to the shift mode, since from the
# north edge it cannot meet the crossing bound.
proc read_constraints {} {
  read_sdc $::sdc_file
  unset_case_analysis [get_ports $::scan_enable]
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_false_path -setup -from [get_ports $::scan_enable] -to [get_clocks {clk_bx clk_cav}]
  }

  # The SRAM gates take the clock early by the sram_read offset, so scan_en from the north
  # edge misses their SCE pins by about 1 ns within the functional period, and repair gives
  # up every other setup path beside it. Sign-off holds scan_en at 0 in the functional mode
  # and times these pins in the shift mode, at its own period.
  set sram_gate_pins [get_pins -quiet [list *u_low.u_gate.u_cell/SCE *u_high.u_gate.u_cell/SCE]]
  if {[llength $sram_gate_pins] > 0} {
    set_false_path -setup -from [get_ports $::scan_enable] -to $sram_gate_pins
  }
}

# Read the design, from the netlist or from the stage before, as a database or as DEF
if {[info exists previous_def]} {
  read_def $build_dir/$previous_def.def
} elseif {[info exists previous_stage]} {
  read_db $build_dir/$previous_stage.odb
} else {
  read_verilog $netlist
  link_design $design
}
read_constraints
source $platform_dir/setRC.tcl
set_dont_use $dont_use

# Load the router's own settings, and its switch between plain timing, as sign-off
# times, and the timing that repair aims at
if {$hooks_file ne ""} {
  source $hooks_file
}
foreach name {plain_timing aimed_timing} {
  if {[info commands $name] eq ""} {
    proc $name {} {}
  }
}

# Join the supply pins of every cell, new ones too, to the grid's nets
proc connect_supplies {} {
  add_global_connection -net $::power_net -pin_pattern {^VPWR$} -power
  add_global_connection -net $::power_net -pin_pattern {^VPB$}
  add_global_connection -net $::power_net -pin_pattern {^vccd1$}
  add_global_connection -net $::ground_net -pin_pattern {^VGND$} -ground
  add_global_connection -net $::ground_net -pin_pattern {^VNB$}
  add_global_connection -net $::ground_net -pin_pattern {^vssd1$}
  global_connect
}

# Save a stage as database and DEF
proc write_stage {name} {
  write_db $::build_dir/$name.odb
  write_def $::build_dir/$name.def
  puts "stage $name written to $::build_dir/$name.odb and .def"
}

# Report timing and area, from placed or routed wires
proc report_stage {name {wires placement}} {
  set report $::build_dir/reports/$name.timing.rpt
  file mkdir [file dirname $report]
  if {$wires ne "extracted"} {
    estimate_parasitics -$wires
  }
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $report
  set summary $::build_dir/reports/$name.summary.rpt
  report_wns
  report_tns
  report_worst_slack -min
  report_wns > $summary
  report_tns >> $summary
  report_worst_slack -min >> $summary
  report_design_area
  report_design_area >> $summary
}

# Count the hold buffers against the standard cells
proc report_hold_area {} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set cell_area 0.0
  set hold_area 0.0
  set hold_count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set counted [expr {[$master getType] eq "CORE"}]
    foreach pattern $::uncounted_cells {
      if {[string match $pattern [$master getName]]} {
        set counted 0
      }
    }
    if {!$counted} {
      continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* [$inst getName]]} {
      set hold_area [expr {$hold_area + $area}]
      incr hold_count
    }
  }
  puts [format "hold buffers: %d, %.0f um2, %.2f%% of %.0f um2 of standard cells (limit %.1f%%)" \
    $hold_count $hold_area [expr {100.0 * $hold_area / $cell_area}] $cell_area $::hold_area_limit]
}

# Read a pin's latest arrival, at the slow corner, or its earliest, at the fast one
proc arrival {pin kind} {
  return [get_property [get_pins $pin] [expr {$kind eq "late" ? "arrival_max_rise" : "arrival_min_rise"}]]
}

# Clock pins of each bank's capture registers
proc bank_captures {} {
  set captures [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $::capture_regexp [$inst getName] -> bank]} {
      dict lappend captures $bank "[$inst getName]/CLK"
    }
  }
  return $captures
}

# Mean arrival of a list of pins
proc capture_arrival {pins kind} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [arrival $pin $kind]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# SRAM clock gates, each as {bank half gate clk0-pin}. Each macro's clk0 is driven by
# its own gate, which the flow keeps as the macro's clock leaf.
proc sram_gates {} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $::sram_master || ![regexp $::bank_regexp [$inst getName] -> bank]} {
      continue
    }
    set half [expr {[regexp $::low_regexp [$inst getName]] ? "low" : "high"}]
    set gate ""
    set net [[$inst findITerm clk0] getNet]
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set gate [$iterm getInst]
        }
      }
    }
    if {$gate eq "" || [[$gate getMaster] getName] ni $::clock_gate_masters} {
      error "no clock gate drives [$inst getName]/clk0"
    }
    lappend gates [list $bank $half $gate "[$inst getName]/clk0"]
  }
  return $gates
}

# Say whether an instance is an SRAM clock gate
proc is_sram_gate {inst} {
  if {[[$inst getMaster] getName] ni $::clock_gate_masters} {
    return 0
  }
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "clk0"} {
      return 1
    }
  }
  return 0
}

# Mean clk0 arrival of a bank's SRAMs
proc bank_clock_arrival {gates bank kind} {
  set values {}
  foreach item $gates {
    if {[lindex $item 0] eq $bank} {
      lappend values [arrival [lindex $item 3] $kind]
    }
  }
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Report each bank's sram_read offset, clk0 ahead of its capture registers, at both corners
proc report_sram_offsets {} {
  set captures [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $::capture_regexp [$inst getName] -> bank half]} {
      dict lappend captures "$bank $half" "[$inst getName]/CLK"
    }
  }
  set clocks [dict create]
  foreach item [sram_gates] {
    lassign $item bank half gate clock
    dict set clocks "$bank $half" $clock
  }
  set failures 0
  foreach key [lsort [dict keys $captures]] {
    set pins [dict get $captures $key]
    set clock_late [arrival [dict get $clocks $key] late]
    set clock_early [arrival [dict get $clocks $key] early]
    set late_first 1e9
    set late_last -1e9
    set early_last -1e9
    foreach pin $pins {
      set late_first [expr {min($late_first, [arrival $pin late])}]
      set late_last [expr {max($late_last, [arrival $pin late])}]
      set early_last [expr {max($early_last, [arrival $pin early])}]
    }
    set offset [expr {[capture_arrival $pins late] - $clock_late}]
    set ok [expr {abs($offset - $::sram_offset) <= $::sram_offset_tolerance && $late_last - $clock_late <= $::sram_capture_limit
      && $early_last - $clock_early <= $::sram_capture_limit}]
    if {!$ok} {
      incr failures
    }
    puts [format "sram_read: bank %s clk0 %.3f ns at ss, capture %.3f to %.3f, offset %.3f, last capture %.3f after clk0 at ss, %.3f at ff%s" \
      $key $clock_late $late_first $late_last $offset [expr {$late_last - $clock_late}] [expr {$early_last - $clock_early}] \
      [expr {$ok ? "" : " (outside the schedule)"}]]
  }
  return $failures
}

# Place a clock buffer on the nearest row and site, driven by a net, and return its output net
set hand_insts {}
set hand_nets {}
proc clock_buffer {name cell x y input} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site [[lindex [$block getRows] 0] getSite]
  set row_height [$site getHeight]
  set master [$db findMaster $cell]
  set rows [expr {round(($y - [$core yMin]) / double($row_height))}]
  set rows [expr {max(0, min($rows, ([$core yMax] - [$core yMin]) / $row_height - 1))}]
  set row_y [expr {[$core yMin] + $rows * $row_height}]
  set sites [expr {round(($x - [$master getWidth] / 2 - [$core xMin]) / double([$site getWidth]))}]
  set orient R0
  foreach row [$block getRows] {
    if {[lindex [$row getOrigin] 1] == $row_y} {
      set orient [$row getOrient]
      break
    }
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation [expr {[$core xMin] + $sites * [$site getWidth]}] $row_y
  $inst setPlacementStatus PLACED
  if {$input ne ""} {
    [$inst findITerm A] connect $input
  }
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  lappend ::hand_insts $inst
  lappend ::hand_nets $output
  return $output
}

# Clock input and output pins of a tree cell: a clock gate or a buffer
proc clock_pins {inst} {
  if {[[$inst getMaster] getName] in $::clock_gate_masters} {
    return {CLK GCLK}
  }
  return {A X}
}

# Leaves of the hand-built clk_core tree: leaf buffers and the clock gates that branch
# buffers drive, each as {instance output-pin}
proc core_leaves {} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string match clk_core_leaf_* $name]} {
      lappend leaves [list $inst X]
    } elseif {[[$inst getMaster] getName] in $::clock_gate_masters && ![is_sram_gate $inst]} {
      set net [[$inst findITerm CLK] getNet]
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match clk_core_branch_* [[$iterm getInst] getName]]} {
          lappend leaves [list $inst GCLK]
        }
      }
    }
  }
  return $leaves
}

# Trace a clock buffer's input back to its clock port
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next "NULL"
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        set input [[$driver getInst] findITerm A]
        if {$input ne "NULL"} {
          set next [$input getNet]
        }
      }
    }
    set net $next
  }
  return ""
}
