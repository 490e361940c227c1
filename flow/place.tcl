# Placement

set step [expr {[info exists ::env(PLACE_STEP)] ? $::env(PLACE_STEP) : "global_place"}]
set previous_stage [dict get {global_place scan_swap detail_place stitch} $step]
source [file join [file dirname [info script]] setup.tcl]

# Keep signals on met1 to met4
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Keep the tie cell clear of its neighbours (npc.2)
set_placement_padding -masters [lindex $tie_cell 0] -left 1 -right 1

if {$step eq "global_place"} {
  # Stand each register that alone meets an SRAM pin on the channel side right at
  # that pin, held through global placement, so that the half-cycle read path and the
  # write data stay inside the channel
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set row_orient [dict create]
  foreach row [$block getRows] {
    dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
  }
  set row_step [[[lindex [$block getRows] 0] getSite] getHeight]
  set site_step [[[lindex [$block getRows] 0] getSite] getWidth]
  set core [$block getCoreArea]
  set halo [expr {round($macro_halo * $dbu)}]
  set held 0
  foreach sram [$block getInsts] {
    if {[[$sram getMaster] getName] ne $sram_master} {
      continue
    }

    # Find the registers alone on a net with a pin of the channel-side edge
    set box [$sram getBBox]
    set facing_down [expr {[$sram getOrient] eq "R0"}]
    set pins {}
    foreach iterm [$sram getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] > 0} {
        continue
      }
      set pin [$iterm getBBox]
      if {($facing_down && [$pin yMin] != [$box yMin]) || (!$facing_down && [$pin yMax] != [$box yMax])} {
        continue
      }
      foreach other [$net getITerms] {
        set inst [$other getInst]
        set name [[$other getMTerm] getName]
        if {$inst ne $sram && [[$inst getMaster] findMTerm $scan_data_pin] ne "NULL" && $name in {D Q}} {
          lappend pins [list [expr {([$pin xMin] + [$pin xMax]) / 2}] $inst]
        }
      }
    }

    # Fill the rows outward from the pin edge, each register as near its pin as the row allows
    if {$facing_down} {
      set first [expr {([$box yMin] - $halo - [$core yMin]) / $row_step - 1}]
      set direction -1
    } else {
      set first [expr {([$box yMax] + $halo - [$core yMin] + $row_step - 1) / $row_step}]
      set direction 1
    }
    set cursors {}
    for {set row 0} {$row < 6} {incr row} {
      lappend cursors [$box xMin]
    }
    foreach item [lsort -integer -index 0 $pins] {
      lassign $item pin_x inst
      set width [[$inst getMaster] getWidth]
      set left [expr {[$core xMin] + round(($pin_x - $width / 2.0 - [$core xMin]) / double($site_step)) * $site_step}]
      set row 0
      while {$row < [llength $cursors] && [lindex $cursors $row] > $left} {
        incr row
      }
      if {$row == [llength $cursors]} {
        set row [lsearch -exact $cursors [tcl::mathfunc::min {*}$cursors]]
        set left [lindex $cursors $row]
      }
      lset cursors $row [expr {$left + $width}]
      set y [expr {[$core yMin] + ($first + $direction * $row) * $row_step}]
      $inst setOrient [dict get $row_orient $y]
      $inst setLocation $left $y
      $inst setPlacementStatus FIRM
      incr held
    }
  }
  puts "place: $held registers held at SRAM pins"

  # Place for timing, and for routes where congestion needs it
  set options [list -timing_driven -density $place_density]
  if {$routability_driven} {
    lappend options -routability_driven
  }
  global_placement {*}$options

  # Put a buffer on every data port; sign-off wants one between each port and its logic
  buffer_ports -inputs -outputs

  # Repair slew, load and fanout, which also buffers scan_en
  estimate_parasitics -placement
  repair_design -max_wire_length $max_wire_length
  report_stage global_place
  write_stage global_place
} else {
  # Repair the stitched chains
  estimate_parasitics -placement
  repair_design -max_wire_length $max_wire_length

  # Drop the channels' density limit, which has served global placement, because
  # check_placement takes the taps under a partial blockage for misplaced cells
  foreach blockage [[ord::get_db_block] getBlockages] {
    if {![$blockage isSoft] && [$blockage getMaxDensity] > 0} {
      odb::dbBlockage_destroy $blockage
    }
  }

  # Free the registers held at the SRAM pins, and legalise and check
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus PLACED
    }
  }
  detailed_placement
  connect_supplies
  check_placement -verbose
  report_stage detail_place

  # Report utilisation: cells, taps and macros over the core, without end caps and fill
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] / double($dbu) * [$core dy] / double($dbu)}]
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set counted 1
    foreach pattern $uncounted_cells {
      if {[string match $pattern [$master getName]]} {
        set counted 0
      }
    }
    if {!$counted} {
      continue
    }
    set area [expr {[$master getWidth] / double($dbu) * [$master getHeight] / double($dbu)}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set line [format "utilisation %.2f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
    [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area $core_area]
  puts $line
  set report [open $build_dir/reports/detail_place.summary.rpt a]
  puts $report $line
  close $report
  write_stage detail_place
}
