# Amakihi-CFB synthesis

set top amakihi_cfb
set out $env(SYNTH_OUT)
file mkdir $out

# Read the slow cells, then the SRAM's only view
read_liberty -dont_use {sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_*} $env(SLOW_LIB)
read_liberty $env(KIT_SRAM_LIB)
read_lef -tech $env(TECH_LEF)
read_lef -library $env(CELL_LEF)

# Keep every register under its own name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_core_n rst_bx_n rst_cav_n}

# Read the design flat: the RTL files in SYNTH_RTL when it is set, else rtl/*.sv
if {[info exists env(SYNTH_RTL)] && $env(SYNTH_RTL) ne ""} {
  set rtl_files $env(SYNTH_RTL)
} else {
  set rtl_files [lsort [glob rtl/*.sv]]
}
read_rtl -top $top $rtl_files
link_design $top

# Constrain by the functional mode
read_sdc -read_dir $env(SIGNOFF_SDC_DIR) $env(SYNTH_SDC)
file copy -force $env(SYNTH_SDC) $out/synth.sdc

# Build
set_thread_count $env(SYNTH_THREADS)
# Build like an earlier run where SYNTH_LIKE names its choices, so that an edit keeps the
# operators of the netlist that it is patched into
if {[info exists env(SYNTH_LIKE)] && $env(SYNTH_LIKE) ne ""} {
  synthesize -stages $out/stages -like $env(SYNTH_LIKE)
} else {
  synthesize -stages $out/stages
}

# Report and write
report_results > $out/synth_results.txt
report_checks -path_count 10 > $out/synth_paths.txt
report_cell_usage > $out/synth_cells.txt
report_choices > $out/synth_choices.txt
write_netlist $out/synth.v
report_results
