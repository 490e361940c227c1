# Layout settings by stage

# Read a path or a knob from the environment, with its default
proc setting {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

# Design and files
set design          amakihi_cfb
set build_dir       [setting BUILD_DIR build/$design]
set netlist         [setting NETLIST $build_dir/synth.v]
set sdc_file        [setting SDC constraints/$design.func.sdc]
set views_dir       [setting VIEWS_DIR $build_dir/views]
set platform_dir    [setting PLATFORM_DIR $::env(FLOW_HOME)/platforms/sky130hd]
set tech_lef        $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef        $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set sram_master     sky130_sram_2kbyte_1rw1r_32x512_8
set sram_lef        $views_dir/$sram_master.lef
set slow_lib        $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set fast_lib        $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
set sram_lib        $views_dir/${sram_master}_TT_1p8V_25C.lib
set threads         [setting PNR_THREADS 8]
set hooks_file      [setting PNR_HOOKS tools/pnr_hooks.tcl]
set dont_use        {sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*}

# Floorplan: outline, to be set at RTL freeze from 55% utilization of the placed area
set core_width      [setting CORE_WIDTH 3050]
set core_height     [setting CORE_HEIGHT 3060]
set utilization_target    55.0
set utilization_tolerance 2.5
set uncounted_cells {*__decap_* *__fill_*}
set aspect_limit    1.3
set core_margin     5.0
set site_name       unithd

# Floorplan: bank pairs
set sram_pattern    "*u_bunch*"
set bank_regexp     {bank[^0-9]*([0-9]+)}
set low_regexp      {(^|[._/])u?_?low([._/]|$)}
set high_regexp     {(^|[._/])u?_?high([._/]|$)}
set channel_width   70.0
set street_width    60.0
set mouth_width     40.0
set channel_density 50
set macro_halo      3.0
set slot_count      4
set south_slots     {0 0 1 1 2 2 3 3}
set north_slots     {4 0 5 2 6 3}
set gap_slot        1
# Routing overflowed where a macro top edge lay 2.5 or 3.6 um above a global-routing
# tile boundary (6.9 um), and not at 0.8 um, so the top edges are put there.
set gcell_pitch     6.9
set gcell_top_offset 0.8
set gcell_tolerance 0.35

# Floorplan: pins
set pin_hor_layer   met3
set pin_ver_layer   met2
set west_pins       {pu_* clk_bx rst_bx_n}
set east_pins       {cav_* drv_* clk_cav rst_cav_n}
set north_pins      {cmd_* rsp_* scan_* clk_core rst_core_n}
set pin_edge_keepout 40.0

# Floorplan: taps and end caps
set tap_master      sky130_fd_sc_hd__tapvpwrvgnd_1
set endcap_master   sky130_fd_sc_hd__decap_3
set tap_distance    14

# Power grid
set power_net       VDD
set ground_net      VSS
set rail_width      0.48
set met4_width      1.6
set met4_pitch      55.2
set met4_offset     13.8
set met5_width      3.2
set met5_pitch      27.2
set met5_offset     13.6

# Routing layers
set signal_layers   {met1 met4}
set clock_layers    {met3 met4}

# Scan
set scan_enable     scan_en
set scan_in_port    scan_in
set scan_out_port   scan_out
set scan_data_pin   SCD
set scan_enable_pin SCE
set tie_cell        {sky130_fd_sc_hd__conb_1 LO}
set scan_port_buffer sky130_fd_sc_hd__buf_2
set core_chains     16
set core_chain_max  1500
set chain_clocks    {clk_core clk_bx clk_cav}
set single_chains   {clk_bx 16 clk_cav 17}
set chain_strip     30.0
set sync_first_regexp {[.]first_stage}
set chain_file      $build_dir/scan_chains.txt

# Placement
set place_density   0.60
set routability_driven 0
set max_wire_length 800

# Timing corners from the clock tree on
set timing_corners  [dict create ss $slow_lib ff $fast_lib]

# Clock tree: clk_core is built by hand. Its trunk runs down the north gap to the
# middle of the band, and legs of equal buffer count run from there to the regions,
# whose branch and leaf buffers stand at the centres of their sinks.
set hand_tree       [setting HAND_TREE 1]
set trunk_cell      sky130_fd_sc_hd__clkbuf_16
# One trunk buffer at the pin drives the whole trunk to the forks, because a second one
# halfway costs a whole stage at ss
set trunk_step      2000.0
set leg_step        1250.0
set clock_fork_loads 8
set clock_region_loads 8
set clock_region_span 500.0
set clock_branch_loads 10
set clock_branch_span 300.0
set clock_leaf_sinks 20
set clock_leaf_span 100.0
set clock_leaf_cell sky130_fd_sc_hd__clkbuf_8
set clock_pad_cell  sky130_fd_sc_hd__clkbuf_4
set clock_pad_delay 0.23
set clock_pad_rounds 3
# The routed plan pads no region past this latest arrival at ss, which leaves the ECO's
# reroutes room under the 4.0 ns insertion cap
set clock_latest_limit 3.94
set clock_cells     {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set clock_root_cell sky130_fd_sc_hd__clkbuf_16
set clock_max_skew  0.3
set clock_ndr       clock_double

# Clock tree: clock gates stand in the place of leaf buffers. Each is cloned so that a
# clone drives at most 8 registers within 70 um (about 0.03 pF with wire), since sdlclkp_4
# drives like a clkbuf_4: it is 0.14 ns slower than the clkbuf_8 leaf already at 0.05 pF
# at ss, and its slew at tt passes 150 ps at about 0.047 pF. Clones of 12 registers within
# 200 um put the latest clk_core sink at 4.11 ns and 2,289 register clock pins over 150 ps
# at tt; clones of 8 within 100 um left 80 pins over 0.246 ns at ss, the slowest 0.293 ns.
set clock_gate_masters {sky130_fd_sc_hd__sdlclkp_1 sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_4}
set clock_gate_cell sky130_fd_sc_hd__sdlclkp_4
set clock_gate_sinks 8
set clock_gate_span 70.0

# Clock tree: the sram_read offset, clk0 ahead of each bank's capture registers. Each
# macro's clock gate is its clock leaf, and a bank's two gates stand together between their
# clk0 pins. The first feed of a bank is chosen for the gate's Liberty delay at ss with a
# 0.3 ns input slew and about 0.012 pF (0.401 ns, against 0.357 ns for the clkbuf_8 that fed
# both pins before), and later tries take the delay measured on the placed tree.
set sram_gate_gap   12.0
set sram_gate_rows  2
set sram_gate_delay 0.40
set sram_feed_reach 400.0
set sram_feed_rounds 4
set sram_offset     0.30
set sram_offset_tolerance 0.15
# Refeed a bank whose worse half comes within this of the tolerance, for the wires that later rounds move
set sram_refeed_margin 0.04
set sram_capture_limit 0.70
set capture_regexp  {bank_pair\\?\[([0-9]+)\\?\][.]u_bank[.](low|high)_capture}

# Timing repair after the tree
set hold_margin     0.0
set setup_margin    0.0
set hold_area_limit 2.0

# Global routing: capacity kept back on each layer for the detailed router. The
# streets between the south pairs carry the channels' traffic upright, so met2 and
# met4 keep little back there, or the global routes detour round the SRAMs.
set layer_adjustments {met1 0.2 met2 0.05 met3 0.1 met4 0.05}
set antenna_diode   sky130_fd_sc_hd__diode_2
set antenna_margin  30

# Detailed routing
set route_top_layer met4
set route_bottom_layer met1

# Finish
set fill_cells      {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}

# Engineering change: sign-off's parasitics of this very layout may be named (ECO_SPEF_DIR);
# by default the stage extracts its own
set eco_spef_dir    [setting ECO_SPEF_DIR ""]
set eco_setup_reach 0.5
set eco_rounds      5
set eco_slew_margin 10
set eco_cap_margin  10
# The SDC's slew limit, tightened by the margin while the misses are judged
set sdc_max_slew    1.5
# Margins over sign-off's timing, which read up to 0.011 ns less hold and no less setup than this
# stage's own extraction on the same layout
set eco_setup_margin 0.0
set eco_hold_margin 0.015
set rcx_rules_dir   $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set extraction_rules [dict create ss $rcx_rules_dir/rules.openrcx.sky130A.max.calibre \
                                  ff $rcx_rules_dir/rules.openrcx.sky130A.min.calibre]
set via_resistance  {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}
