# No timing path from an input port to the stream ready outputs of a final netlist

foreach name {READY_LIBS READY_NETLIST READY_TOP READY_PORTS READY_REPORT} {
  if {![info exists ::env($name)]} {
    puts "check_ready_paths: FAIL, $name is not set"
    exit 1
  }
}

# Libraries and netlist
foreach library $::env(READY_LIBS) {
  read_liberty $library
}
read_verilog $::env(READY_NETLIST)
link_design $::env(READY_TOP)

set inputs [all_inputs]
if {[llength $inputs] == 0} {
  puts "check_ready_paths: FAIL, no input ports in $::env(READY_TOP)"
  exit 1
}
puts "check_ready_paths: $::env(READY_NETLIST), [llength $inputs] input ports, no constraints read"

# Unconstrained paths, so that a path counts whatever constraints are read
set report [open $::env(READY_REPORT) w]
set failed 0
foreach port_name $::env(READY_PORTS) {
  set port [get_ports -quiet $port_name]
  if {[llength $port] != 1 || [get_property $port direction] ne "output"} {
    puts "  error: no output port $port_name"
    set failed 1
    continue
  }

  # One query per input port, so that no start hides behind another's paths
  set starts {}
  foreach input $inputs {
    set paths [find_timing_paths -from $input -to $port -unconstrained -path_delay max \
      -group_path_count 1 -endpoint_path_count 1]
    foreach path_end $paths {
      lappend starts [list [expr {[$path_end data_arrival_time] * 1e9}] [get_full_name $input]]
    }
  }
  if {[llength $starts] == 0} {
    puts "  $port_name: no path from any of the [llength $inputs] input ports"
    puts $report "$port_name: no path from any input port"
    continue
  }
  set failed 1
  puts "  $port_name: paths from [llength $starts] input ports"
  foreach start [lsort -real -decreasing -index 0 $starts] {
    lassign $start arrival input_name
    puts "  error: path from $input_name to $port_name, arrival [format %.3f $arrival] ns"
    puts $report "$input_name -> $port_name [format %.3f $arrival] ns"
  }
  report_checks -from $inputs -to $port -unconstrained -path_delay max -fields {fanout} -digits 3 > $::env(READY_REPORT).$port_name
  puts "    worst path: $::env(READY_REPORT).$port_name"
}
close $report

if {$failed} {
  puts "check_ready_paths: FAIL"
  exit 1
}
puts "check_ready_paths: PASS, no path from an input port to [join $::env(READY_PORTS) { or }]"
