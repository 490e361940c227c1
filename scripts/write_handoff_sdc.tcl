# Hand-off constraints writer

# Commands of the project's constraints that the writer records, and those that name objects
set sdc_commands {create_clock set_clock_uncertainty set_propagated_clock set_timing_derate set_case_analysis
  set_driving_cell set_load set_max_transition set_input_delay set_output_delay set_max_delay set_false_path}
set sdc_queries {get_ports get_clocks get_libs get_lib_cells get_pins get_cells get_nets all_registers all_inputs all_outputs
  all_clocks current_design}
set inner_queries {get_lib_cells get_pins get_cells get_nets all_registers}
set delay_flags {-max -min -rise -fall -add_delay -clock_fall -network_latency_included -source_latency_included}

# Write a recorded command back as one line
proc sdc_line {words} {
  join [lmap word $words {
    if {[regexp {^\[.*\]$} $word]} {
      set word
    } else {
      list $word
    }
  }] " "
}

# Tell whether any object argument of a command is of one kind of query
proc names_objects {words query} {
  expr {[lsearch -glob $words "\\\[$query *"] >= 0}
}

# Tell whether a command names objects inside the block, which the models do not have
proc names_inner {words} {
  foreach query $::inner_queries {
    if {[names_objects $words $query]} {
      return 1
    }
  }
  return 0
}

# Move a port budget that counts from the mean clock arrival to the edge at the pin: an input delay grows by the
# arrival, and an output delay shrinks by it
proc place_budget {words arrivals} {
  set command [lindex $words 0]
  set result [list $command]
  set mean ""
  set delay_index -1
  for {set i 1} {$i < [llength $words]} {incr i} {
    set word [lindex $words $i]
    if {$word eq "-mean_arrival"} {
      set mean [lindex $words [incr i]]
    } elseif {$word in {-clock -reference_pin}} {
      lappend result $word [lindex $words [incr i]]
    } elseif {$word in $::delay_flags} {
      lappend result $word
    } elseif {$delay_index < 0 && [string is double -strict $word]} {
      set delay_index [llength $result]
      lappend result $word
    } else {
      lappend result $word
    }
  }
  if {$delay_index < 0} {
    error "write_handoff_sdc: no delay in '[sdc_line $words]'"
  }
  if {"-reference_pin" in $result} {
    error "write_handoff_sdc: '[sdc_line $words]' names a reference pin, which the views do not have"
  }
  if {$mean ne ""} {
    if {![dict exists $arrivals $mean]} {
      error "write_handoff_sdc: no mean arrival measured for $mean"
    }
    set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
    lset result $delay_index [format %.3f [expr {[lindex $result $delay_index] + $sign * [dict get $arrivals $mean]}]]
  }
  return $result
}

# Sort a recorded command into its group of the hand-off file, or into drop. A derate of a library cell and an
# exception between clocks or from inner objects stay inside the models, and one that also names a port stops.
proc sdc_group {words} {
  set command [lindex $words 0]
  set inner [names_inner $words]
  switch $command {
    set_timing_derate {
      return [expr {$inner ? "drop" : "derates"}]
    }
    set_max_delay - set_false_path {
      set ports [names_objects $words get_ports]
      if {$ports && !$inner} {
        return exceptions
      }
      if {!$ports && ($inner || [names_objects $words get_clocks])} {
        return drop
      }
    }
    set_driving_cell {
      return drop
    }
  }
  if {$inner} {
    error "write_handoff_sdc: '[sdc_line $words]' names objects inside the block"
  }
  switch $command {
    create_clock - set_clock_uncertainty - set_propagated_clock {return clocks}
    set_case_analysis {return mode}
    set_load - set_max_transition {return ports}
    set_input_delay - set_output_delay {return budgets}
  }
  error "write_handoff_sdc: no group for '[sdc_line $words]'"
}

# Read the project's constraints of a mode in an interpreter of their own, which records each command
# with its objects by name, and write them with every mean clock arrival as a number
proc write_handoff_sdc {project_sdc arrivals mode corner origin output} {
  set procedures [file join [expr {[info exists ::env(SIGNOFF_SDC_DIR)] ? $::env(SIGNOFF_SDC_DIR) : "/opt/signoff"}] sdc.tcl]
  set reader [interp create]
  $reader eval {set ::clock_tree_built 1}
  set ::sdc_recorded {}
  foreach command $::sdc_commands {
    interp alias $reader $command {} apply {{command args} {lappend ::sdc_recorded [concat $command $args]; return}} $command
  }
  foreach query $::sdc_queries {
    interp alias $reader $query {} apply {{query args} {return "\[[linsert $args 0 $query]\]"}} $query
  }
  interp alias $reader at_mean_arrival {} apply {{clock} {list -clock $clock -mean_arrival $clock}}
  interp alias $reader source {} apply {{procedures file} {
    if {[file normalize $file] ne [file normalize $procedures]} {
      error "write_handoff_sdc: the constraints source $file"
    }
  }} $procedures
  set stream [open $project_sdc]
  set text [read $stream]
  close $stream
  $reader eval $text
  interp delete $reader

  # Group the commands
  set lines {}
  foreach words $::sdc_recorded {
    set group [sdc_group $words]
    if {$group eq "budgets"} {
      set words [place_budget $words $arrivals]
    }
    if {$group ne "drop"} {
      lappend lines $group [sdc_line $words]
    }
  }

  # Label each group where it starts
  set labels [dict create \
    clocks "# Clocks\n# The clocks are propagated from the block's pins. The models' arcs count from the edge at the pin and\n# take in the block's own tree, which an ideal clock would take off a second time." \
    derates "# Derates\n# The models carry no derate, so the block's own are set here. They reach the models' clock-to-output\n# arcs, while the setup and hold values of the inputs stay as written." \
    mode "# Mode" \
    ports "# Port loads and slew limit" \
    budgets "# Port budgets\n# The budgets that count from the mean arrival of their clock at the block's registers count here from the\n# edge at the block's pin. The registers outside launch and capture at that arrival, so it is added to each\n# such input delay and taken from each such output delay. A clock latency in its place would also move the\n# models' own arcs. Mean arrivals at $corner: [join [lmap {name time} $arrivals {format "%s %.3f ns" $name $time}] {, }]" \
    exceptions "# Resets and exceptions at the ports"]
  set stream [open $output w]
  puts $stream "# Generated by make handoff from $origin"
  puts $stream "# Amakihi-CFB hand-off constraints, $mode mode at $corner, from [file tail $project_sdc]"
  puts $stream "# The port drivers are the chip's, and the SRAM derate and the crossings lie inside the models, so they"
  puts $stream "# are left out."
  set previous ""
  foreach {group line} $lines {
    if {$group ne $previous} {
      puts $stream "\n[dict get $labels $group]"
      set previous $group
    }
    puts $stream $line
  }
  close $stream
  puts "write_handoff_sdc: [expr {[llength $lines] / 2}] commands of $project_sdc written to $output"
}
