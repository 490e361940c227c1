# Clock schedule check

source [file join [file dirname [info script]] .. flow settings.tcl]

# Limits of the specification
set core_insertion_max  4.0
set edge_insertion_max  3.5
set core_skew_max       0.6
set edge_skew_max       0.5
set sram_read_offset    0.3
set offset_tolerance    0.15
set capture_after_max   0.7

set failures 0
proc check {name ok detail} {
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}
proc finish {} {
  puts "check_clock_schedule: $::failures failures"
  exit [expr {$::failures > 0}]
}

# Pick the corner's cell library
set corner [setting CHECK_CORNER ss]
set corner_libs {
  ss sky130_fd_sc_hd__ss_100C_1v60
  tt sky130_fd_sc_hd__tt_025C_1v80
  ff sky130_fd_sc_hd__ff_n40C_1v95
}
if {![dict exists $corner_libs $corner]} {
  check corner 0 "unknown corner '$corner', expected one of [dict keys $corner_libs]"
  finish
}
set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/[dict get $corner_libs $corner].lib

# Stop at once on a missing input
set def_file [setting LAYOUT_DEF $build_dir/cts.def]
set spef_file [setting LAYOUT_SPEF ""]
foreach file [concat [list $def_file $tech_lef $cell_lef $sram_lef $cell_lib $sram_lib $sdc_file] $spef_file] {
  if {![file readable $file]} {
    check inputs 0 "$file is missing"
    finish
  }
}
puts "checking $def_file at $corner"

# Read the views, the layout and its parasitics
set_thread_count [setting CHECK_THREADS 4]
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $cell_lib
read_liberty $sram_lib
read_def $def_file
set ::clock_tree_built 1
read_sdc $sdc_file
if {$spef_file ne ""} {
  read_spef $spef_file
  puts "parasitics from $spef_file"
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  puts "parasitics estimated from the placement"
}

set block [ord::get_db_block]

# Tell registers by their clock pin
proc is_register {master} {
  foreach name {CLK CLK_N} {
    if {[$master findMTerm $name] ne "NULL"} {
      return 1
    }
  }
  return 0
}

# Read the clock arrival at a sink, on the edge that clocks it. Every figure is a
# late arrival with the constraints' derates, so that skews and offsets compare like with like.
proc arrival {pin} {
  set edge [expr {[string match */CLK_N $pin] ? "fall" : "rise"}]
  set value [get_property [get_pins $pin] arrival_max_$edge]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return ""
  }
  return $value
}

# Collect the register sinks of each clock
set sinks [dict create]
foreach clock {clk_core clk_bx clk_cav} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq $sram_master} {
      continue
    }
    lappend pins [get_full_name $pin]
  }
  dict set sinks $clock $pins
  puts "$clock: [llength $pins] register clock pins"
}

# Require a built tree: no clock port drives its sinks directly
foreach clock {clk_core clk_bx clk_cav} {
  set net [[$block findBTerm $clock] getNet]
  set loads [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]]}]
  check tree:$clock [expr {$loads > 0 && $loads <= 16}] "the port drives $loads pins"
}

# Find the SRAMs and their clk0 arrivals
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend srams $inst
  }
}
check sram_count [expr {[llength $srams] == 14}] "[llength $srams] SRAMs"

# Measure insertion and skew of each clock
set sram_pins {}
foreach inst $srams {
  lappend sram_pins "[$inst getName]/clk0"
}
foreach {clock pins insertion_max skew_max} [list \
    clk_core [dict get $sinks clk_core] $core_insertion_max $core_skew_max \
    clk_bx   [dict get $sinks clk_bx]   $edge_insertion_max $edge_skew_max \
    clk_cav  [dict get $sinks clk_cav]  $edge_insertion_max $edge_skew_max] {
  set missing {}
  set values {}
  foreach pin $pins {
    set value [arrival $pin]
    if {$value eq ""} {
      lappend missing $pin
      continue
    }
    lappend values [list $value $pin]
  }
  check arrivals:$clock [expr {[llength $missing] == 0 && [llength $values] > 0}] \
    "[llength $values] sinks timed, [llength $missing] without a clock arrival[expr {[llength $missing] ? ", such as [lrange $missing 0 4]" : ""}]"
  if {[llength $values] == 0} {
    continue
  }
  set sorted [lsort -real -index 0 $values]
  lassign [lindex $sorted 0] early early_pin
  lassign [lindex $sorted end] late late_pin
  if {$corner eq "ss"} {
    check skew:$clock [expr {$late - $early <= $skew_max}] \
      [format "%.3f ns among sinks without an offset (limit %.2f), %.3f ns at %s to %.3f ns at %s" \
      [expr {$late - $early}] $skew_max $early $early_pin $late $late_pin]
    set worst $late
    set worst_pin $late_pin
    if {$clock eq "clk_core"} {
      foreach pin $sram_pins {
        set value [arrival $pin]
        if {$value eq ""} {
          check arrivals:$pin 0 "no clock arrival"
          continue
        }
        if {$value > $worst} {
          set worst $value
          set worst_pin $pin
        }
      }
    }
    check insertion:$clock [expr {$worst <= $insertion_max}] \
      [format "%.3f ns at %s (limit %.2f)" $worst $worst_pin $insertion_max]
  } else {
    puts [format "%s at %s: %.3f to %.3f ns" $clock $corner $early $late]
  }
}

# Trace the read data of an SRAM to its first registers
proc capture_registers {inst} {
  set found [dict create]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[string match {dout0*} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  set seen [dict create]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set master [$load getMaster]
      if {[is_register $master]} {
        dict set found [$load getName] 1
      } elseif {![$master isBlock]} {
        foreach output [$load getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return [dict keys $found]
}

# Measure the sram_read offset of each SRAM against its own capture registers. The
# offset is taken to their mean, and their spread is held by the limit on the latest.
puts ""
puts [format "sram_read offset at %s (ns)" $corner]
puts [format "%-4s %-4s %8s %9s %8s %8s %8s %8s %8s %8s %8s" bank half clk0 registers first mean last offset latest gate slew]
set table {}
foreach inst $srams {
  set name [$inst getName]
  set bank "?"
  regexp $bank_regexp $name -> bank
  set half [expr {[regexp $low_regexp $name] ? "low" : ([regexp $high_regexp $name] ? "high" : "?")}]
  lappend table [list $bank $half $inst]
}
foreach row [lsort -dictionary -index 0 [lsort -index 1 $table]] {
  lassign $row bank half inst
  set name [$inst getName]
  set clock_arrival [arrival "$name/clk0"]
  set captures [capture_registers $inst]
  set values {}
  foreach register $captures {
    set value [arrival "$register/CLK"]
    if {$value ne ""} {
      lappend values $value
    }
  }
  if {$clock_arrival eq "" || [llength $captures] == 0 || [llength $values] != [llength $captures]} {
    check offset:$bank:$half 0 "$name: clk0 arrival '$clock_arrival', [llength $values] of [llength $captures] capture registers timed"
    continue
  }
  set first [tcl::mathfunc::min {*}$values]
  set last [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set offset [expr {$mean - $clock_arrival}]
  set latest [expr {$last - $clock_arrival}]

  # Note the delay of the clk0 driver, when it is a clock gate, and the slew at clk0
  set gate_delay "-"
  foreach iterm [[[$inst findITerm clk0] getNet] getITerms] {
    set driver [$iterm getInst]
    if {[$iterm isOutputSignal] && [[$driver getMaster] getName] in $clock_gate_masters} {
      set gate_clock [arrival "[$driver getName]/CLK"]
      if {$gate_clock ne ""} {
        set gate_delay [format %.3f [expr {$clock_arrival - $gate_clock}]]
      }
    }
  }
  set slew [format %.3f [get_property [get_pins "$name/clk0"] slew_max_rise]]
  puts [format "%-4s %-4s %8.3f %9d %8.3f %8.3f %8.3f %8.3f %8.3f %8s %8s" $bank $half $clock_arrival [llength $values] \
    $first $mean $last $offset $latest $gate_delay $slew]
  lappend measured [list $bank $half $name [llength $values] $offset $latest]
}
puts ""

# Judge the offsets: within tolerance at ss, and the latest capture edge at every corner
foreach item [expr {[info exists measured] ? $measured : {}}] {
  lassign $item bank half name count offset latest
  if {$corner eq "ss"} {
    check offset:$bank:$half [expr {abs($offset - $sram_read_offset) <= $offset_tolerance}] \
      [format "%.3f ns from clk0 to the mean of %d capture registers (planned %.2f +/- %.2f)" \
      $offset $count $sram_read_offset $offset_tolerance]
  }
  check capture_after:$bank:$half [expr {$latest <= $capture_after_max}] \
    [format "latest capture register %.3f ns after clk0 at %s (limit %.2f)" $latest $corner $capture_after_max]
}
if {![info exists measured] || [llength $measured] != 14} {
  check offsets 0 "[expr {[info exists measured] ? [llength $measured] : 0}] of 14 SRAMs measured"
}

finish
