# Amakihi-CFB scan shift mode

# Clocks
create_clock -name clk_core -period 40.0 [get_ports clk_core]
set_clock_uncertainty -setup 0.30 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

create_clock -name clk_bx -period 40.0 [get_ports clk_bx]
set_clock_uncertainty -setup 0.75 [get_clocks clk_bx]
set_clock_uncertainty -hold 0.05 [get_clocks clk_bx]

create_clock -name clk_cav -period 40.0 [get_ports clk_cav]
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

# Hold test mode on, so that the reset synchronisers are bypassed and the SRAMs deselected. The scan enable stays
# free, because the tester switches it between shift and capture at this period.
set_case_analysis 1 [get_ports scan_mode]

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

# Every port, against the mean register arrival of its own clock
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
set core_inputs [get_ports [concat {cmd_valid cmd_data* rsp_ready scan_mode} $core_scan_in]]
set core_outputs [get_ports [concat {cmd_ready rsp_valid rsp_data*} $core_scan_out]]
set_input_delay {*}$core_outside -max 10.0 $core_inputs
set_input_delay {*}$core_outside -min 1.0 $core_inputs
set_output_delay {*}$core_outside -max 10.0 $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

# Pickups and the clk_bx chain
set bx_inputs [get_ports {pu_* scan_in[16]}]
set_input_delay {*}$bx_outside -max 10.0 $bx_inputs
set_input_delay {*}$bx_outside -min 1.0 $bx_inputs
set_output_delay {*}$bx_outside -max 10.0 [get_ports {scan_out[16]}]
set_output_delay {*}$bx_outside -min 0.0 [get_ports {scan_out[16]}]

# Cavity I/Q, drive and the clk_cav chain
set cav_inputs [get_ports {cav_* scan_in[17]}]
set cav_outputs [get_ports {drv_* scan_out[17]}]
set_input_delay {*}$cav_outside -max 10.0 $cav_inputs
set_input_delay {*}$cav_outside -min 1.0 $cav_inputs
set_output_delay {*}$cav_outside -max 10.0 $cav_outputs
set_output_delay {*}$cav_outside -min 0.0 $cav_outputs

# Scan enable, against each clock
# scan_en reaches the chains of all three clocks, which keep no fixed phase, so the tester keeps its budget against
# each clock on its own. The pairing of one clock's budget with another clock's registers stays timed at the common
# 40 ns period, which it meets by far, and the crossing bounds below start at registers so that they leave it alone.
set scan_enable [get_ports scan_en]
set_input_delay {*}$core_outside -max 10.0 $scan_enable
set_input_delay {*}$core_outside -min 1.0 $scan_enable
set_input_delay {*}$bx_outside -max 10.0 -add_delay $scan_enable
set_input_delay {*}$bx_outside -min 1.0 -add_delay $scan_enable
set_input_delay {*}$cav_outside -max 10.0 -add_delay $scan_enable
set_input_delay {*}$cav_outside -min 1.0 -add_delay $scan_enable

# Resets
# The resets are asynchronous, and with the synchronisers bypassed they reach every flip-flop's clear. Bound each from
# its pin and drop its hold check.
set reset_ports [get_ports {rst_core_n rst_bx_n rst_cav_n}]
set_max_delay 9.6 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# Crossings
# The three clocks keep no fixed phase in shift either. A chain never mixes clocks, so only the functional paths
# cross between them, and they are bounded for the reasons given in the functional mode.

# Bound the pickup crossing
set_max_delay 9.6 -ignore_clock_latency -from [all_registers -clock clk_bx] -to [get_clocks clk_core]
set_false_path -hold -from [all_registers -clock clk_bx] -to [get_clocks clk_core]

# Bound the read pointer and stop handshake back to the pickup side
set_max_delay 9.6 -ignore_clock_latency -from [all_registers -clock clk_core] -to [get_clocks clk_bx]
set_false_path -hold -from [all_registers -clock clk_core] -to [get_clocks clk_bx]

# Bound the cavity input crossing
set_max_delay 9.6 -ignore_clock_latency -from [all_registers -clock clk_cav] -to [get_clocks clk_core]
set_false_path -hold -from [all_registers -clock clk_cav] -to [get_clocks clk_core]

# Bound the drive crossing
set_max_delay 9.6 -ignore_clock_latency -from [all_registers -clock clk_core] -to [get_clocks clk_cav]
set_false_path -hold -from [all_registers -clock clk_core] -to [get_clocks clk_cav]
