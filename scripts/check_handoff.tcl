# Hand-off view check

set design      amakihi_cfb
set clocks      {clk_core clk_bx clk_cav}
set timed_ports {drv_* rsp_*}
set obs_layers  {li1 met1 met2 met3 met4 met5}

set failures 0
proc check {name ok detail} {
  puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
  if {!$ok} {
    incr ::failures
  }
}

# List at most a few names of a set
proc sample {names} {
  set shown [lrange [lsort $names] 0 4]
  if {[llength $names] > 5} {
    lappend shown "and [expr {[llength $names] - 5}] more"
  }
  return [join $shown ", "]
}

# Compare a set of names with the ports
proc same_ports {name names} {
  set missing {}
  foreach port [dict keys $::ports] {
    if {![dict exists $names $port]} {
      lappend missing $port
    }
  }
  set extra {}
  foreach item [dict keys $names] {
    if {![dict exists $::ports $item]} {
      lappend extra $item
    }
  }
  set detail "[dict size $names] of [dict size $::ports] ports"
  if {[llength $missing]} {
    append detail ", missing [sample $missing]"
  }
  if {[llength $extra]} {
    append detail ", not ports [sample $extra]"
  }
  check $name [expr {![llength $missing] && ![llength $extra]}] $detail
}

# Sort the files by kind
if {[llength $argv] < 3} {
  puts "usage: check_handoff.tcl NETLIST DEF LEF LIBERTY... SPEF..."
  exit 2
}
lassign $argv netlist_file def_file lef_file
set liberty_files {}
set spef_files {}
foreach file [lrange $argv 3 end] {
  switch [file extension $file] {
    .lib {lappend liberty_files $file}
    .spef {lappend spef_files $file}
    default {
      puts "check_handoff: unknown view $file"
      exit 2
    }
  }
}
foreach file [concat $netlist_file $def_file $lef_file $liberty_files $spef_files] {
  if {![file readable $file]} {
    check "file $file" 0 "missing"
  }
}
if {$failures} {
  puts "check_handoff: $failures failures"
  exit 1
}
check "views" [expr {[llength $liberty_files] > 0 && [llength $spef_files] > 0}] \
  "[llength $liberty_files] Liberty, [llength $spef_files] SPEF"

# Read the ports of the netlist, bit by bit
puts "check_handoff: reading $netlist_file"
set ports [dict create]
set stream [open $netlist_file]
set inside 0
while {[gets $stream line] >= 0} {
  if {[regexp "^module $design\\M" $line]} {
    set inside 1
  } elseif {$inside && [regexp {^endmodule} $line]} {
    break
  } elseif {$inside && [regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^\s;]+)\s*;} $line -> direction high low name]} {
    if {$high eq ""} {
      dict set ports $name $direction
    } else {
      for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
        dict set ports "$name\[$bit\]" $direction
      }
    }
  }
}
close $stream
check "netlist ports" [expr {[dict size $ports] > 0}] "[dict size $ports] in $netlist_file"

# Read the abstract: its size, pins, sides and obstructed layers
puts "check_handoff: reading $lef_file"
set stream [open $lef_file]
set lef_pins [dict create]
set supply_pins {}
set obs {}
set width 0
set height 0
set section ""
while {[gets $stream line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    MACRO {set macro [lindex $words 1]}
    SIZE {lassign [list [lindex $words 1] [lindex $words 3]] width height}
    PIN {
      set pin [lindex $words 1]
      set section pin
      dict set lef_pins $pin {}
    }
    USE {
      if {$section eq "pin" && [lindex $words 1] in {POWER GROUND}} {
        lappend supply_pins $pin
      }
    }
    OBS {set section obs}
    LAYER {
      if {$section eq "obs"} {
        lappend obs [lindex $words 1]
      }
    }
    RECT {
      if {$section eq "pin"} {
        dict lappend lef_pins $pin [lrange $words 1 4]
      }
    }
    END {
      if {$section eq "pin" && [lindex $words 1] eq $pin} {
        set section ""
      }
    }
  }
}
close $stream
check "lef macro" [expr {[info exists macro] && $macro eq $design}] "macro [expr {[info exists macro] ? $macro : "none"}]"
foreach pin $supply_pins {
  dict unset lef_pins $pin
}
check "lef pin count" [expr {[dict size $lef_pins] == [dict size $ports]}] \
  "[dict size $lef_pins] signal pins, [dict size $ports] netlist ports, supplies [join $supply_pins {, }]"
same_ports "lef pins" $lef_pins

# Place each pin on the edge that it touches
set sides [dict create west 0 east 0 north 0 south 0]
set off_edge {}
set south {}
dict for {pin rects} $lef_pins {
  set side ""
  foreach rect $rects {
    lassign $rect x0 y0 x1 y1
    if {min($x0, $x1) <= 0.001} {
      set side west
    } elseif {max($x0, $x1) >= $width - 0.001} {
      set side east
    } elseif {max($y0, $y1) >= $height - 0.001} {
      set side north
    } elseif {min($y0, $y1) <= 0.001} {
      set side south
    }
  }
  if {$side eq ""} {
    lappend off_edge $pin
    continue
  }
  dict incr sides $side
  if {$side eq "south"} {
    lappend south $pin
  }
}
check "lef pin sides" [expr {![llength $off_edge] && ![llength $south]}] \
  "[join [lmap {side count} $sides {list $side $count}] {, }][expr {[llength $off_edge] ? ", off the edge [sample $off_edge]" : ""}]"
set unblocked [lmap layer $obs_layers {expr {$layer in $obs ? [continue] : $layer}}]
check "lef obstructions" [expr {![llength $unblocked]}] \
  "[join $obs { }][expr {[llength $unblocked] ? ", missing [join $unblocked { }]" : ""}]"

# Read each model: its pins, clocks and the arcs of each pin
foreach liberty_file $liberty_files {
  puts "check_handoff: reading $liberty_file"
  set stream [open $liberty_file]
  set depth 0
  set cell ""
  set pin ""
  set pin_depth 0
  set lib_pins [dict create]
  set clock_pins {}
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
      set cell $name
    } elseif {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
      set pin $name
      set pin_depth $depth
      dict set lib_pins $pin {}
    } elseif {$pin ne "" && [regexp {^\s*clock\s*:\s*true} $line]} {
      lappend clock_pins $pin
    } elseif {$pin ne "" && [regexp {^\s*related_pin\s*:\s*"?([^";]+)"?} $line -> related]} {
      dict lappend lib_pins $pin $related
    }
    incr depth [regexp -all "\{" $line]
    incr depth -[regexp -all "\}" $line]
    if {$pin ne "" && $depth <= $pin_depth} {
      set pin ""
    }
  }
  close $stream
  if {$depth != 0} {
    check "$liberty_file braces" 0 "unbalanced by $depth"
  }
  check "$liberty_file cell" [expr {$cell eq $design}] "cell [expr {$cell eq "" ? "none" : $cell}]"
  foreach supply {VDD VSS} {
    dict unset lib_pins $supply
  }
  same_ports "$liberty_file pins" $lib_pins
  set unclocked [lmap clock $clocks {expr {$clock in $clock_pins ? [continue] : $clock}}]
  check "$liberty_file clocks" [expr {![llength $unclocked]}] \
    "clock pins [join $clock_pins { }][expr {[llength $unclocked] ? ", not a clock [join $unclocked { }]" : ""}]"
  set timed 0
  set untimed {}
  dict for {pin related} $lib_pins {
    if {![llength [lmap pattern $timed_ports {expr {[string match $pattern $pin] ? 1 : [continue]}}]]} {
      continue
    }
    incr timed
    if {![llength [lmap clock $related {expr {$clock in $clocks ? 1 : [continue]}}]]} {
      lappend untimed $pin
    }
  }
  check "$liberty_file arcs" [expr {$timed > 0 && ![llength $untimed]}] \
    "[expr {$timed - [llength $untimed]}] of $timed [join $timed_ports {, }] pins with a clock arc[expr {[llength $untimed] ? ", none at [sample $untimed]" : ""}]"
}

# Read the nets of the layout that join two pins or more
puts "check_handoff: reading $def_file"
set stream [open $def_file]
set nets [dict create]
set instances [dict create]
set section ""
set net ""
while {[gets $stream line] >= 0} {
  if {[regexp {^(COMPONENTS|NETS|SPECIALNETS) } $line -> section]} {
    continue
  }
  if {[regexp {^END (COMPONENTS|NETS)} $line]} {
    set section ""
    continue
  }
  if {$section eq "COMPONENTS" && [regexp {^\s*-\s+(\S+)} $line -> name]} {
    dict set instances [string map {\\ {}} $name] 1
  } elseif {$section eq "NETS"} {
    if {[regexp {^\s*-\s+(\S+)(.*)$} $line -> name rest]} {
      set net [string map {\\ {}} $name]
      set joined 1
      set pins 0
      set line $rest
    }
    if {$net ne "" && $joined} {
      set head [lindex [split $line +] 0]
      incr pins [regexp -all {\(\s*\S+\s+\S+\s*\)} $head]
      if {[string first + $line] >= 0 || [string first ";" $line] >= 0} {
        set joined 0
        if {$pins >= 2} {
          dict set nets $net 1
        }
      }
    }
  }
}
close $stream
check "def nets" [expr {[dict size $nets] > 0}] "[dict size $nets] nets of two pins or more, [dict size $instances] instances"

# Read each parasitics file: every net of two pins or more must have its own, under a name that no instance has
foreach spef_file $spef_files {
  puts "check_handoff: reading $spef_file"
  set stream [open $spef_file]
  set names [dict create]
  set found [dict create]
  set design_line ""
  while {[gets $stream line] >= 0} {
    if {[string index $line 0] ne "*"} {
      continue
    }
    if {[regexp {^\*(\d+)\s+(\S+)} $line -> index name]} {
      dict set names *$index [string map {\\ {}} $name]
    } elseif {[regexp {^\*D_NET\s+(\S+)} $line -> name]} {
      if {[dict exists $names $name]} {
        set name [dict get $names $name]
      }
      dict set found [string map {\\ {}} $name] 1
    } elseif {[regexp {^\*DESIGN\s+"?([^"]+)"?} $line -> name]} {
      set design_line $name
    }
  }
  close $stream
  check "$spef_file design" [expr {$design_line eq $design}] "design [expr {$design_line eq "" ? "none" : $design_line}]"
  set missing {}
  set shared {}
  dict for {net _} $nets {
    if {![dict exists $found $net]} {
      lappend missing $net
    }
  }
  dict for {net _} $found {
    if {[dict exists $instances $net]} {
      lappend shared $net
    }
  }
  check "$spef_file nets" [expr {![llength $missing]}] \
    "[expr {[dict size $nets] - [llength $missing]}] of [dict size $nets] nets[expr {[llength $missing] ? ", missing [sample $missing]" : ""}]"
  check "$spef_file names" [expr {![llength $shared]}] \
    "[llength $shared] nets named like an instance[expr {[llength $shared] ? ", so a reader takes their nodes for pins: [sample $shared]" : ""}]"
}

puts "check_handoff: $failures failures"
exit [expr {$failures > 0}]
