# SRAM read budget check

source [file join [file dirname [info script]] .. flow settings.tcl]

# Budget of the specification: the typical-only access and setup at ss, as a ratio
set budget_ratio 2.3
set ratio_tolerance 0.005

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
  puts "check_sram_budget: $::failures failures"
  exit [expr {$::failures > 0}]
}

# Pick the corner's cell library
set corner [setting CHECK_CORNER ss]
set corner_libs {
  ss sky130_fd_sc_hd__ss_100C_1v60
  ff sky130_fd_sc_hd__ff_n40C_1v95
}
if {![dict exists $corner_libs $corner]} {
  check corner 0 "unknown corner '$corner', expected one of [dict keys $corner_libs]"
  finish
}
set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/[dict get $corner_libs $corner].lib

# Stop at once on a missing input
set def_file [setting LAYOUT_DEF $build_dir/eco.def]
set spef_file [setting LAYOUT_SPEF $build_dir/eco_$corner.spef]
foreach file [list $def_file $spef_file $tech_lef $cell_lef $sram_lef $cell_lib $sram_lib $sdc_file] {
  if {![file readable $file]} {
    check inputs 0 "$file is missing"
    finish
  }
}
puts "checking $def_file at $corner with $sdc_file"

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
read_spef $spef_file
puts "parasitics from $spef_file"

# Collect the SRAM data pins
set srams [get_cells -hierarchical -filter "ref_name == $sram_master"]
check sram_count [expr {[llength $srams] == 14}] "[llength $srams] SRAMs"
set read_pins {}
set input_pins {}
foreach sram $srams {
  set name [get_full_name $sram]
  foreach pin [get_pins -quiet $name/dout*] {
    if {[llength [get_nets -quiet -of_objects $pin]] > 0} {
      lappend read_pins $pin
    }
  }
  foreach bus {addr0 din0 csb0 web0 wmask0 addr1 csb1} {
    foreach pin [get_pins -quiet $name/$bus*] {
      lappend input_pins $pin
    }
  }
}
check pins [expr {[llength $read_pins] > 0 && [llength $input_pins] > 0}] \
  "[llength $read_pins] connected read data pins, [llength $input_pins] input pins"

# Report the worst path of a group, and return its slack and end
proc worst {label delay args} {
  set ends [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack {*}$args]
  if {[llength $ends] == 0} {
    check $label 0 "no timed path"
    return ""
  }
  set end [lindex $ends 0]
  set slack [expr {[$end slack] * 1e9}]
  set pin [get_full_name [$end pin]]
  puts [format "worst %s %s slack %.3f ns at %s" $label $delay $slack $pin]
  return [list $slack $pin]
}

# Read an incremental delay or setup time from a full path report
proc report_text {args} {
  sta::redirect_string_begin
  report_checks -format full -digits 4 {*}$args
  return [sta::redirect_string_end]
}

proc report_value {pattern args} {
  set text [report_text {*}$args]
  foreach line [split $text "\n"] {
    if {[regexp $pattern $line -> value]} {
      return $value
    }
  }
  return ""
}

# Time the read and input paths under the constraints as read
set read_max [worst read max -through $read_pins]
set input_max [worst input max -to $input_pins]
set read_min [worst read min -through $read_pins]
set input_min [worst input min -to $input_pins]
foreach {label result} [list read_setup $read_max input_setup $input_max read_hold $read_min input_hold $input_min] {
  if {$result eq ""} {
    finish
  }
  set slack [lindex $result 0]
  check $label [expr {$slack >= 0}] [format "worst slack %.3f ns at %s" $slack [lindex $result 1]]
}

# At ss, compare the timed access and setup with the budget
if {$corner eq "ss"} {
  set read_end [lindex $read_max 1]
  set read_sram [file dirname $read_end]
  set read_text [report_text -through $read_pins -path_delay max]
  set access_pin ""
  set access_derated ""
  foreach line [split $read_text "\n"] {
    if {[regexp {^\s+(-?[0-9.]+)\s+-?[0-9.]+\s+[v^]\s+(\S+/dout[01]\[[0-9]+\])\s} $line -> incr pin]} {
      set access_pin $pin
      set access_derated $incr
      break
    }
  }
  set input_end [lindex $input_max 1]
  set setup_derated [report_value {^\s+(-?[0-9.]+)\s+-?[0-9.]+\s+library setup time} -to [get_pins $input_end] -path_delay max]
  if {$access_pin eq "" || $setup_derated eq ""} {
    check budget 0 "the access or the setup time was not found in the path reports"
    finish
  }

  # Time the same arcs again without the SRAM's derates
  set sram_cell [get_lib_cells */$sram_master]
  set_timing_derate -late -cell_delay 1.0 $sram_cell
  set_timing_derate -late -cell_check 1.0 $sram_cell
  set access_typical [report_value [format {^\s+(-?[0-9.]+)\s+-?[0-9.]+\s+[v^]\s+%s\s} [regsub -all {[][]} $access_pin {\\&}]] \
    -through [get_pins $access_pin] -path_delay max]
  set setup_typical [report_value {^\s+(-?[0-9.]+)\s+-?[0-9.]+\s+library setup time} -to [get_pins $input_end] -path_delay max]
  if {$access_typical eq "" || $setup_typical eq "" || $access_typical <= 0 || abs($setup_typical) == 0} {
    check budget 0 "the typical access or setup time was not found"
    finish
  }
  set access_ratio [expr {$access_derated / $access_typical}]
  set setup_ratio [expr {abs($setup_derated) / abs($setup_typical)}]
  check access_budget [expr {$access_ratio >= $budget_ratio - $ratio_tolerance}] \
    [format "%s access %.4f ns timed, %.4f ns typical, ratio %.3f against %.1f" $access_pin $access_derated $access_typical $access_ratio $budget_ratio]
  check setup_budget [expr {$setup_ratio >= $budget_ratio - $ratio_tolerance}] \
    [format "%s setup %.4f ns timed, %.4f ns typical, ratio %.3f against %.1f" $input_end [expr {abs($setup_derated)}] [expr {abs($setup_typical)}] $setup_ratio $budget_ratio]
}

finish
