# Arrival at the PI units' registers in a synthesized netlist

set netlist $::env(ARRIVAL_NETLIST)
set output  $::env(ARRIVAL_OUTPUT)

# Read the slow corner and the netlist, with ideal clocks and no wires, as synthesis times it
read_liberty $::env(SLOW_LIB)
read_liberty $::env(KIT_SRAM_LIB)
read_verilog $netlist
link_design amakihi_cfb
read_sdc $::env(ARRIVAL_SDC)

# Write the latest arrival at the D pin of every drive and integrator register, by group
set groups [dict create \
  drive      {u_loop.pi_lane*.output_lane*.value*} \
  integrator {u_loop.pi_lane*.u_unit.integrator*}]
set stream [open $output w]
puts $stream "group,register,arrival_ns,slack_ns"
dict for {group pattern} $groups {
  set worst -1e9
  set count 0
  foreach cell [get_cells -quiet $pattern] {
    set pin [get_pins -quiet [get_full_name $cell]/D]
    if {[llength $pin] != 1} {
      continue
    }
    set ends [find_timing_paths -to $pin -path_delay max -group_path_count 1]
    if {[llength $ends] == 0} {
      continue
    }
    set end [lindex $ends 0]
    set arrival [expr {[$end data_arrival_time] * 1e9}]
    puts $stream "$group,[get_full_name $cell],[format %.4f $arrival],[format %.4f [expr {[$end slack] * 1e9}]]"
    set worst [expr {max($worst, $arrival)}]
    incr count
  }
  if {$count == 0} {
    error "register_arrival: no $group register with a timed D pin in $netlist"
  }
  puts "register_arrival: $group, $count registers, latest arrival [format %.3f $worst] ns"
}
close $stream
