# Scan enable tree and timing

source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count [setting SAMPLE_THREADS 4]

set corner $::env(SAMPLE_CORNER)
set spef   $::env(SAMPLE_SPEF)
set enable_port $scan_enable

# Read one corner, the routed layout and its parasitics, then the shift mode's constraints
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty [dict get $timing_corners $corner]
read_liberty $sram_lib
read_def [setting LAYOUT_DEF $build_dir/final.def]
read_spef $spef
set clock_tree_built 1
read_sdc constraints/$design.shift.sdc

# Walk the buffer tree from the port to the enable pins
set pins [get_pins -of_objects [all_registers] -filter "direction == input"]
set enable_pins {}
foreach pin $pins {
  if {[get_property $pin lib_pin_name] eq $scan_enable_pin} {
    lappend enable_pins $pin
  }
}
set block [ord::get_db_block]
set buffers 0
set depth 0
set nets [list [[$block findBTerm $enable_port] getNet]]
while {[llength $nets] > 0} {
  set next {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![$iterm isInputSignal] || !([string match *buf* $master] || [string match *inv* $master])} {
        continue
      }
      incr buffers
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend next [$output getNet]
        }
      }
    }
  }
  if {[llength $next] > 0} {
    incr depth
  }
  set nets $next
}
puts [format "scan_enable: %d enable pins, %d buffers and inverters in the tree, %d deep" [llength $enable_pins] $buffers $depth]

# Report the worst slew at an enable pin against the limit
set worst_slew 0.0
set worst_pin ""
foreach pin $enable_pins {
  set slew [get_property $pin slew_max]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
}
puts [format "scan_enable: worst slew %.3f ns at %s (limit %.1f ns), %s" $worst_slew $worst_pin $sdc_max_slew $corner]

# Report the worst setup and hold from the port into each clock's chains
foreach clock {clk_core clk_bx clk_cav} {
  foreach kind {max min} {
    set path [lindex [find_timing_paths -from [get_ports $enable_port] -to [get_clocks $clock] -path_delay $kind] 0]
    if {$path eq ""} {
      error "scan_enable: no $kind path into $clock"
    }
    puts [format "scan_enable: %s into %s, %s slack %.3f ns at %s, launched by %s" $corner $clock \
      [expr {$kind eq "max" ? "setup" : "hold"}] [get_property $path slack] \
      [get_full_name [get_property $path endpoint]] [get_name [get_property $path startpoint_clock]]]
  }
}
