# Scan flip-flop swap

set previous_stage pdn
source [file join [file dirname [info script]] setup.tcl]

set db [ord::get_db]
set block [ord::get_db_block]

# Name the mux-D twin of a flip-flop (df* to sdf*, edf* to sedf*)
proc scan_twin {master_name} {
  if {[regexp {^(.*__)(e?df[a-z]*_[0-9]+)$} $master_name -> prefix base]} {
    return ${prefix}s$base
  }
  return ""
}

# Check each twin: in the LEF and the Liberty, with the same pins plus SCD and SCE
set twins [dict create]
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    set twin_name [scan_twin [$master getName]]
    if {$twin_name eq ""} {
      continue
    }
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL" || [get_lib_cells -quiet */$twin_name] eq ""} {
      puts "scan_swap: [$master getName] has no scan twin in the kit"
      continue
    }
    set pins {}
    foreach mterm [$master getMTerms] {
      lappend pins [$mterm getName]
    }
    set twin_pins {}
    foreach mterm [$twin getMTerms] {
      lappend twin_pins [$mterm getName]
    }
    if {[lsort [concat $pins $scan_data_pin $scan_enable_pin]] ne [lsort $twin_pins]} {
      error "scan_swap: $twin_name does not have the pins of [$master getName] plus $scan_data_pin and $scan_enable_pin"
    }
    dict set twins [$master getName] $twin
  }
}

# Find the scan enable net and make the tie net for the scan data inputs
set enable_port [$block findBTerm $scan_enable]
if {$enable_port eq "NULL"} {
  error "scan_swap: no port $scan_enable"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block $scan_enable]
  $enable_port connect $enable_net
}
lassign $tie_cell tie_master tie_pin
set tie_net [odb::dbNet_create $block scan_data_tie]
set tie [odb::dbInst_create $block [$db findMaster $tie_master] scan_data_tie_low]
[$tie findITerm $tie_pin] connect $tie_net

# Replace each flip-flop by its twin under the same name, on the same nets
set swapped 0
set counts [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $twins $master_name]} {
    continue
  }
  set name [$inst getName]
  $inst rename ${name}__plain
  set scan [odb::dbInst_create $block [dict get $twins $master_name] $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      set pin [[$iterm getMTerm] getName]
      $iterm disconnect
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm $scan_enable_pin] connect $enable_net
  [$scan findITerm $scan_data_pin] connect $tie_net
  odb::dbInst_destroy $inst
  dict incr counts "$master_name -> [[$scan getMaster] getName]"
  incr swapped
}
dict for {pair count} $counts {
  puts "scan_swap: $count x $pair"
}
puts "scan_swap: $swapped flip-flops swapped"

# Keep repair off the tie net, which stitching takes apart
$tie_net setDoNotTouch 1

# Stop on any register left without a scan input
set plain 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$master findMTerm $scan_enable_pin] ne "NULL"} {
    continue
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getName] in {CLK CLK_N GATE GATE_N}} {
      puts "scan_swap: [$inst getName] ([$master getName]) has no scan twin"
      incr plain
      break
    }
  }
}
if {$plain > 0} {
  error "scan_swap: $plain registers left without scan"
}

write_stage scan_swap
