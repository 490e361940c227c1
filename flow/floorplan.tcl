# Floorplan

source [file join [file dirname [info script]] setup.tcl]

# Read the site and SRAM sizes
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  if {[set found [$lib findSite $site_name]] ne "NULL"} {
    set site $found
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set sram [[ord::get_db] findMaster $sram_master]
set sram_width [expr {[$sram getWidth] / double($dbu)}]
set sram_height [expr {[$sram getHeight] / double($dbu)}]

# Round to the manufacturing grid
proc on_grid {value} {
  return [expr {round($value * 200.0) / 200.0}]
}

# Lift the core by whole rows until the south lower SRAM tops out just above a
# routing tile line; the core corner must stay on the site grid of the die
set core_llx [on_grid [expr {ceil($core_margin / $site_width) * $site_width}]]
set lift [expr {ceil($core_margin / $row_height)}]
while {1} {
  set core_lly [on_grid [expr {$lift * $row_height}]]
  set top [expr {$core_lly + $sram_height - $gcell_top_offset}]
  if {abs($top - $gcell_pitch * round($top / $gcell_pitch)) <= $gcell_tolerance} {
    break
  }
  incr lift
}

# Widen the channel so that the upper SRAM of a pair lands the same way
set channel [on_grid [expr {ceil(($channel_width + $sram_height) / $gcell_pitch) * $gcell_pitch - $sram_height}]]
set pair_height [expr {2 * $sram_height + $channel}]

# Choose the row count near the target whose top edge lands best for the north row
set sites [expr {round($core_width / $site_width)}]
set target_rows [expr {round($core_height / $row_height)}]
set rows $target_rows
set best 1e9
for {set trial [expr {$target_rows - 4}]} {$trial <= $target_rows + 4} {incr trial} {
  set top [expr {$core_lly + $trial * $row_height - $gcell_top_offset}]
  set miss [expr {abs($top - $gcell_pitch * round($top / $gcell_pitch))}]
  if {$miss < $best - 0.01} {
    set best $miss
    set rows $trial
  }
}
set core_urx [on_grid [expr {$core_llx + $sites * $site_width}]]
set core_ury [on_grid [expr {$core_lly + $rows * $row_height}]]
set die_urx [on_grid [expr {$core_urx + $core_margin}]]
set die_ury [on_grid [expr {$core_ury + $core_margin}]]
puts [format "floorplan: core %.2f x %.2f um (%d rows of %d sites), die %.2f x %.2f um, channel %.2f um, pair %.2f um high" \
  [expr {$core_urx - $core_llx}] [expr {$core_ury - $core_lly}] $rows $sites $die_urx $die_ury $channel $pair_height]

# Make the die, rows and tracks
initialize_floorplan -die_area "0 0 $die_urx $die_ury" -core_area "$core_llx $core_lly $core_urx $core_ury" -site $site_name
source $platform_dir/make_tracks.tcl

# Find the bank pairs by name
set pairs [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  set name [$inst getName]
  if {![string match $sram_pattern $name] || ![regexp $bank_regexp $name -> bank]} {
    error "floorplan: SRAM $name is not in a bank"
  }
  if {[regexp $low_regexp $name]} {
    dict set pairs $bank low $inst
  } elseif {[regexp $high_regexp $name]} {
    dict set pairs $bank high $inst
  } else {
    error "floorplan: SRAM $name is neither the low nor the high half"
  }
}
if {[dict size $pairs] != 7} {
  error "floorplan: found [dict size $pairs] bank pairs, expected 7"
}

# Place a pair: the upper SRAM (high half) R0 with its pins down, the lower (low half) MX with its pins up
proc place_pair {bank slot bottom} {
  global pairs slot_count core_llx core_urx sram_width sram_height site_width channel street_width
  global mouth_width channel_density macro_halo dbu block
  set slot_width [expr {($core_urx - $core_llx) / $slot_count}]
  set sites_in [expr {floor((($slot + 1) * $slot_width - $sram_width) / $site_width)}]
  set x [on_grid [expr {$core_llx + $sites_in * $site_width}]]
  set upper_y [on_grid [expr {$bottom + $sram_height + $channel}]]
  set upper [dict get $pairs $bank high]
  set lower [dict get $pairs $bank low]
  place_macro -macro_name [$lower getName] -location "$x $bottom" -orientation MX -exact
  place_macro -macro_name [$upper getName] -location "$x $upper_y" -orientation R0 -exact
  set top [expr {$upper_y + $sram_height}]

  # Keep a halo round each SRAM for pin access
  set halo [expr {round($macro_halo * $dbu)}]
  foreach inst [list $lower $upper] {
    $inst setPlacementStatus FIRM
    odb::dbBox_create $inst $halo $halo $halo $halo
  }

  # Keep the street for the side pins, and the channel mouths for routing
  set lower_top [expr {$bottom + $sram_height + $macro_halo}]
  set upper_bottom [expr {$upper_y - $macro_halo}]
  set keepouts [list \
    street [list [expr {$x - $street_width}] $bottom $x $top] \
    west_mouth [list $x $lower_top [expr {$x + $mouth_width}] $upper_bottom] \
    east_mouth [list [expr {$x + $sram_width - $mouth_width}] $lower_top [expr {$x + $sram_width}] $upper_bottom] \
    channel [list [expr {$x + $mouth_width}] $lower_top [expr {$x + $sram_width - $mouth_width}] $upper_bottom]]
  foreach {kind box} $keepouts {
    lassign $box x1 y1 x2 y2
    set blockage [odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
      [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
    if {$kind eq "channel"} {
      $blockage setMaxDensity $channel_density
    } else {
      $blockage setSoft
    }
  }
  puts [format "floorplan: bank %d in slot %d at x %.2f, y %.2f to %.2f" $bank $slot $x $bottom $top]
  return [list $x $bottom $top]
}

# Stand banks 0 to 3 on the south edge and 4 to 6 under the north edge
foreach {bank slot} $south_slots {
  set south_box($slot) [place_pair $bank $slot $core_lly]
}
foreach {bank slot} $north_slots {
  set north_box($slot) [place_pair $bank $slot [expr {$core_ury - $pair_height}]]
}

# Bound the logic band and the open slot of the north row
set band_bottom [lindex $south_box(0) 2]
set band_top [lindex $north_box(0) 1]
set gap_left [expr {[lindex $north_box([expr {$gap_slot - 1}]) 0] + $sram_width + $macro_halo}]
set gap_right [expr {[lindex $north_box([expr {$gap_slot + 1}]) 0] - $street_width}]
puts [format "floorplan: logic band %.2f to %.2f um (%.2f um high), north gap %.2f to %.2f um" \
  $band_bottom $band_top [expr {$band_top - $band_bottom}] $gap_left $gap_right]

# Put the clock pins first: clk_core in the middle of the gap, the others mid-band
set band_middle [expr {($band_bottom + $band_top) / 2}]
set gap_middle [expr {($gap_left + $gap_right) / 2}]
place_pin -pin_name clk_core -layer $pin_ver_layer -location "$gap_middle $die_ury" -force_to_die_boundary
place_pin -pin_name clk_bx -layer $pin_hor_layer -location "0 $band_middle" -force_to_die_boundary
place_pin -pin_name clk_cav -layer $pin_hor_layer -location "$die_urx $band_middle" -force_to_die_boundary

# Hold the other pins to their sides
set west_range "[expr {$band_bottom + $pin_edge_keepout}]-[expr {$band_top - $pin_edge_keepout}]"
set east_range $west_range
set north_range "[expr {$gap_left + $pin_edge_keepout}]-[expr {$gap_right - $pin_edge_keepout}]"
foreach {side range patterns} [list left $west_range $west_pins right $east_range $east_pins top $north_range $north_pins] {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      set name [get_full_name $port]
      if {$name ni {clk_core clk_bx clk_cav}} {
        lappend names $name
      }
    }
  }
  set_io_pin_constraint -pin_names $names -region $side:$range
}
place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer

# Cut the rows round the SRAMs and add taps and end caps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $endcap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

write_stage floorplan
