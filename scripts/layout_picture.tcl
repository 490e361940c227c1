# Layout picture

source [file join [file dirname [info script]] .. flow settings.tcl]

# Read the views and the DEF
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def [setting LAYOUT_DEF $build_dir/detail_place.def]
set image [setting LAYOUT_IMAGE doc/images/placement.png]
file mkdir [file dirname $image]

# Show the cells' density, without wires, grid or outlines
proc draw_placement {image} {
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/*" visible false
  gui::set_display_controls "Blockages/*" visible false
  gui::set_display_controls "Misc/Instances/Names" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_heatmap Placement GridX 20
  gui::set_heatmap Placement GridY 20
  gui::set_heatmap Placement Alpha 255
  gui::set_heatmap Placement rebuild
  gui::set_display_controls "Heat Maps/Placement Density" visible true
  gui::fit
  save_image -width 600 $image
}

# Show the signal and clock wiring over the macros, without the supply grid and cell outlines
proc draw_routing {image} {
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Blockages/*" visible false
  gui::set_display_controls "Misc/Instances/Names" visible false
  gui::set_display_controls "Misc/Instances/Pins" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::fit
  save_image -width 600 $image
}

# Show the macros and mark the cells that a functional ECO added, over a faint placement density
proc draw_eco {image} {
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/StdCells/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Blockages/*" visible false
  gui::set_display_controls "Misc/Instances/Names" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  set stream [open [setting ECO_CELLS ""]]
  set count 0
  foreach line [split [read $stream] "\n"] {
    if {$line eq "" || [string match "#*" $line]} {
      continue
    }
    set inst [[ord::get_db_block] findInst $line]
    if {$inst eq "NULL"} {
      error "picture: no ECO cell $line"
    }
    gui::highlight_inst $line 0
    incr count
  }
  close $stream
  puts "picture: $count ECO cells marked"
  gui::fit
  save_image -width 600 $image
}

# Draw in the offscreen window
if {[setting PICTURE_KIND placed] eq "routed"} {
  gui::show "draw_routing $image" false
} elseif {[setting PICTURE_KIND placed] eq "eco"} {
  gui::show "draw_eco $image" false
} else {
  gui::show "draw_placement $image" false
}
if {![file exists $image]} {
  error "picture: $image was not written"
}
if {[file size $image] > 300000} {
  error "picture: $image has [file size $image] bytes, over 300 kB"
}
puts "picture written to $image, [file size $image] bytes"
