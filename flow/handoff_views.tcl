# Hand-off views

source [file join [file dirname [info script]] settings.tcl]
set_thread_count [setting HANDOFF_THREADS 4]

set view        [setting HANDOFF_VIEW lef]
set layout_def  [setting LAYOUT_DEF $build_dir/final.def]
set output      $::env(HANDOFF_OUTPUT)

# Read the technology, the cells and the SRAM
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef

# Load one corner alone for a timing model, since a second corner leaks its clock-to-output into the first
if {$view eq "liberty"} {
  set corner $::env(HANDOFF_CORNER)
  read_liberty [dict get $timing_corners $corner]
  read_liberty $sram_lib
}
read_def $layout_def

switch $view {
  lef {
    # Write the abstract, with every occupied layer blocked over the whole block
    write_abstract_lef -bloat_occupied_layers $output
  }

  spef {
    # Extract with the kit's rules for the corner's side of the spread and the kit's via resistances
    set corner $::env(HANDOFF_CORNER)
    dict for {layer ohms} $via_resistance {
      [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    extract_parasitics -ext_model_file [dict get $extraction_rules $corner]
    write_spef $output
  }

  liberty {
    # Time the routed wires of this corner with the propagated tree
    read_spef $::env(HANDOFF_SPEF)
    set clock_tree_built 1
    read_sdc $::env(HANDOFF_SDC)
    report_clock_latency
    report_wns
    report_worst_slack -min

    # Write the model, named after the mode and the corner
    set mode $::env(HANDOFF_MODE)
    write_timing_model -library_name ${design}_${mode}_$corner -cell_name $design $output
  }

  default {
    error "handoff: unknown view $view"
  }
}
puts "handoff: $view written to $output"
