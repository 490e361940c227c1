# Amakihi-CFB functional mode

# Clocks
create_clock -name clk_core -period 9.615 [get_ports clk_core]
set_clock_uncertainty -setup 0.30 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

create_clock -name clk_bx -period 24.95 [get_ports clk_bx]
set_clock_uncertainty -setup 0.75 [get_clocks clk_bx]
set_clock_uncertainty -hold 0.05 [get_clocks clk_bx]

create_clock -name clk_cav -period 19.96 [get_ports clk_cav]
set_clock_uncertainty -setup 0.60 [get_clocks clk_cav]
set_clock_uncertainty -hold 0.05 [get_clocks clk_cav]

# Propagate clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Derate cells and nets
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM has a typical view only, so its own delays get twice the margin of the cells. Where the slow library is
# loaded, its access and setup are budgeted at 2.3 times the typical figures, the ratio of the cells' ss and tt delays.
set sram_cell [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
if {[llength [get_libs -quiet sky130_fd_sc_hd__ss_*]] > 0} {
  set sram_late 2.30
} else {
  set sram_late 1.10
}
set_timing_derate -early -cell_delay 0.90 $sram_cell
set_timing_derate -late -cell_delay $sram_late $sram_cell
set_timing_derate -late -cell_check $sram_late $sram_cell

# Hold test mode off, so that the reset synchronisers stay in the path and the SRAMs can be selected.
set_case_analysis 0 [get_ports scan_mode]

# Hold the scan enable off. The chip ties scan_en low in operation, and the tester switches it only in test, at the
# shift mode's 40 ns period, where that mode times it against each clock.
set_case_analysis 0 [get_ports scan_en]

# Drive and load the ports
set clock_ports [get_ports {clk_core clk_bx clk_cav}]
set data_inputs [all_inputs -no_clocks]
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X $clock_ports
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X $data_inputs
set_load 0.020 [all_outputs]

# Limit the slew on every net
# The SRAM view asks 0.04 ns at its address and mask pins, which no cell reaches at the slow corner. This limit, the
# cells' own at that corner, binds those pins in its place.
set_max_transition 1.5 [current_design]

# Pickups, against clk_bx at its pin
set_input_delay -clock clk_bx -max 11.0 [get_ports pu_*]
set_input_delay -clock clk_bx -min 1.0 [get_ports pu_*]

# Cavity I/Q in and drive out, against clk_cav at its pin
set_input_delay -clock clk_cav -max 9.0 [get_ports cav_*]
set_input_delay -clock clk_cav -min 1.0 [get_ports cav_*]
set_output_delay -clock clk_cav -max 8.0 [get_ports drv_*]
set_output_delay -clock clk_cav -min -0.5 [get_ports drv_*]

# Command, response and test ports, against the mean register arrival of their clock
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set bx_outside [at_mean_arrival clk_bx]
set cav_outside [at_mean_arrival clk_cav]

set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
# Command, response and the clk_core chains
set core_inputs [get_ports [concat {cmd_valid cmd_data* rsp_ready scan_en scan_mode} $core_scan_in]]
set core_outputs [get_ports [concat {cmd_ready rsp_valid rsp_data*} $core_scan_out]]

set_input_delay {*}$core_outside -max 4.3 $core_inputs
set_input_delay {*}$core_outside -min 0.3 $core_inputs
set_output_delay {*}$core_outside -max 3.8 $core_outputs
set_output_delay {*}$core_outside -min 0.3 $core_outputs

# The clk_bx chain
set_input_delay {*}$bx_outside -max 4.3 [get_ports {scan_in[16]}]
set_input_delay {*}$bx_outside -min 0.3 [get_ports {scan_in[16]}]
set_output_delay {*}$bx_outside -max 3.8 [get_ports {scan_out[16]}]
set_output_delay {*}$bx_outside -min 0.3 [get_ports {scan_out[16]}]

# The clk_cav chain
set_input_delay {*}$cav_outside -max 4.3 [get_ports {scan_in[17]}]
set_input_delay {*}$cav_outside -min 0.3 [get_ports {scan_in[17]}]
set_output_delay {*}$cav_outside -max 3.8 [get_ports {scan_out[17]}]
set_output_delay {*}$cav_outside -min 0.3 [get_ports {scan_out[17]}]

# Resets
# The resets are asynchronous and reach only their synchronisers. Bound each from its pin and drop its hold check.
set reset_ports [get_ports {rst_core_n rst_bx_n rst_cav_n}]
set_max_delay 9.6 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# Crossings
# The three clocks have no fixed phase. These paths are bounded, not cut by the asynchronous clock groups of the FPGA
# timing-closure note (section on clock domain crossing), which would leave them untimed.
# Each passes a Gray pointer, a synchroniser, or a FIFO word that a synchronised pointer qualifies, so it gets one
# clk_core period less margin and no hold check.

# Bound the pickup crossing
set_max_delay 9.6 -ignore_clock_latency -from [get_clocks clk_bx] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_bx] -to [get_clocks clk_core]

# Bound the read pointer and stop handshake back to the pickup side
set_max_delay 9.6 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_bx]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_bx]

# Bound the cavity input crossing
set_max_delay 9.6 -ignore_clock_latency -from [get_clocks clk_cav] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_cav] -to [get_clocks clk_core]

# Bound the drive crossing
set_max_delay 9.6 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_cav]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_cav]
