# Parasitic extraction

# Extracts a DEF at each corner with the kit's rules for its side of the spread and its via
# resistances, in the open timer's own extractor, which sign-off also uses
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(EXTRACT_DEF)

dict for {layer ohms} $via_resistance {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# Write one SPEF a corner
dict for {corner rules} $extraction_rules {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  write_spef $::env(EXTRACT_PREFIX)_$corner.spef
  puts "extract: $corner written to $::env(EXTRACT_PREFIX)_$corner.spef"
}
