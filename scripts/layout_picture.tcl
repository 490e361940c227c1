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
proc draw_picture {image} {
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

# Draw in the offscreen window
gui::show "draw_picture $image" false
if {![file exists $image]} {
  error "picture: $image was not written"
}
if {[file size $image] > 300000} {
  error "picture: $image has [file size $image] bytes, over 300 kB"
}
puts "picture written to $image, [file size $image] bytes"
