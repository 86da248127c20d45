# Arrival and cell count of every register clock pin of one clock, one corner

set clock_name $::env(CLOCK_NAME)
set out $::env(CLOCK_FIGURES_DIR)
set macro_cells $::env(CLOCK_MACRO_CELLS)

# Timing views. The cells' LEF is read where the session has a layout
# database, which links the netlist; a bare timer links from Liberty alone.
if {[llength [info commands read_lef]] > 0} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
}
foreach library $::env(CLOCK_LIBERTY) {
  read_liberty $library
}
read_verilog $::env(CLOCK_NETLIST)
link_design $::env(DESIGN_NAME)
read_spef $::env(CLOCK_SPEF)
read_sdc $::env(CLOCK_SDC)

# A query that finds nothing gives an empty string or NULL.
proc found {object} {
  return [expr {$object ne "" && $object ne "NULL"}]
}

# The mode's constraints carry the sign-off OCV, which these figures leave
# out. The tree is timed propagated, whatever the constraints say.
unset_timing_derate
set clock [get_clocks -quiet $clock_name]
if {![found $clock]} {
  error "clock_figures: the constraints define no clock $clock_name"
}
set_propagated_clock $clock

# Text of a report. The timer's own string redirection is used, because
# with_output_to_variable catches nothing in some sessions.
proc report_text {command} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $command} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    error $message
  }
  return $text
}

# Drivers without parasitics, which must not be on the clock's nets
set report [report_text { report_parasitic_annotation -report_unannotated }]
if {![regexp {Found (\d+) unannotated drivers} $report]} {
  error "clock_figures: no parasitic annotation report"
}
set unannotated {}
foreach {- name} [regexp -all -inline -line {^\s+(\S+/\S+)\s*$} $report] {
  dict set unannotated $name 1
}

proc clock_names {pin} {
  return [lmap item [get_property $pin clocks] { get_name $item }]
}

# Arrival of the clock's rising edge at a pin, whichever transition it makes there
proc arrival {pin} {
  global clock_name
  set name [get_full_name $pin]
  set text [report_text { report_arrival -digits 6 $pin }]
  if {![regexp "\\($clock_name \\^\\) r (\\S+):(\\S+) f (\\S+):(\\S+)" $text -> rise_early rise_late fall_early fall_late]} {
    error "clock_figures: no arrival of $clock_name ^ at $name in: [string trim $text]"
  }
  set times {}
  foreach {early late} [list $rise_early $rise_late $fall_early $fall_late] {
    if {$late eq "---"} {
      continue
    }
    if {![string is double -strict $early] || ![string is double -strict $late]} {
      error "clock_figures: unparsed arrival $early:$late at $name"
    }
    if {abs($late - $early) > 1e-5} {
      error "clock_figures: early and late arrival differ at $name ($early, $late), so a derate is still set"
    }
    lappend times $late
  }
  if {[llength $times] == 0} {
    error "clock_figures: $clock_name ^ makes no transition at $name"
  }
  return [tcl::mathfunc::max {*}$times]
}

# The pin or port that drives the net of a pin
proc driver {pin} {
  global clock_name
  set name [get_full_name $pin]
  set net [get_nets -quiet -of_objects $pin]
  if {![found $net]} {
    error "clock_figures: $name is on no net"
  }
  set ports [get_ports -quiet -of_objects $net -filter "direction == input"]
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $ports] + [llength $drivers] != 1} {
    error "clock_figures: net [get_full_name $net] of $name has [llength $ports] input ports and\
      [llength $drivers] driving pins"
  }
  if {[llength $ports] == 1} {
    return [list port [get_full_name $ports]]
  }
  return [list pin $drivers]
}

# Cells from the clock port to a pin, each as {instance master kind input
# output input_ns output_ns}, along the timing arcs that carry the clock.
# Where a cell has several such inputs, the latest one is followed, as the
# timer does. A cell that checks another input against the clock that it
# passes on is a clock gate.
set chains {}
proc chain_to {pin} {
  global chains clock_name unannotated
  lassign [driver $pin] type source
  if {$type eq "port"} {
    if {$source ne $clock_name} {
      error "clock_figures: [get_full_name $pin] is driven by port $source, not by $clock_name"
    }
    return {}
  }
  set output [get_full_name $source]
  if {[dict exists $chains $output]} {
    return [dict get $chains $output]
  }
  if {[dict exists $unannotated $output]} {
    error "clock_figures: $output drives a net of $clock_name without parasitics"
  }

  set best ""
  foreach edge [get_timing_edges -to $source] {
    set input [get_property $edge from_pin]
    if {$clock_name ni [clock_names $input]} {
      continue
    }
    set time [arrival $input]
    if {$best eq "" || $time > $best_time} {
      set best $input
      set best_time $time
      set best_arc [get_full_name $edge]
    }
  }
  if {$best eq ""} {
    error "clock_figures: $output carries $clock_name but no arc into it does"
  }

  set instance [get_cells -of_objects $source]
  set master [get_property $instance ref_name]
  set cell [get_lib_cells -of_objects $instance]
  set checks [lsearch -all -regexp [lmap edge [get_timing_edges -from $best] { get_full_name $edge }] { setup$}]
  if {[string match "* combinational" $best_arc] && [llength $checks] > 0} {
    set kind gate
  } elseif {[get_property $cell is_buffer]} {
    set kind buffer
  } elseif {[get_property $cell is_inverter]} {
    set kind inverter
  } else {
    set kind other
  }
  set chain [concat [chain_to $best] [list [list [get_full_name $instance] $master $kind \
    [get_full_name $best] $output $best_time [arrival $source]]]]
  dict set chains $output $chain
  return $chain
}

# Port registers, on paths from the inputs or to the outputs through enabled
# arcs only, so that the scan ports, which are constant in this mode, add none
set port_registers {}
foreach cell [concat \
    [get_fanout -from [all_inputs -no_clocks] -endpoints_only -only_cells -trace_arcs enabled] \
    [get_fanin -to [all_outputs] -startpoints_only -only_cells -trace_arcs enabled]] {
  dict set port_registers [get_full_name $cell] 1
}

# Every register, sorted by the clocks that reach its clock pin
set latches {}
foreach pin [all_registers -level_sensitive -clock_pins] {
  dict set latches [get_full_name $pin] 1
}
set sinks [open $out/clock_sinks.tsv w]
puts $sinks "pin\tmaster\tkind\tport\tarrival_ns\tcells\tgates\tleaf"
set other_clocks {}
set tied {}
set deepest_candidates {}
set count 0
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set instance [$pin instance]
  set master [get_property $instance ref_name]
  set clocks [clock_names $pin]
  if {$clock_name ni $clocks} {
    # A spare flop keeps its clock pin on a tie cell; any other register
    # that no clock reaches has lost its clock path.
    if {[llength $clocks] > 0} {
      dict incr other_clocks [join $clocks ,]
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    set sources {}
    if {[found $net]} {
      set sources [get_pins -quiet -of_objects $net -filter "direction == output"]
    }
    if {[llength $sources] == 1
        && [llength [get_pins -of_objects [$sources instance] -filter "direction == input"]] == 0} {
      lappend tied $name
      continue
    }
    set net_name [expr {[found $net] ? "net [get_full_name $net]" : "no net"}]
    error "clock_figures: no clock reaches $name ($master), whose clock pin is on $net_name"
  }
  if {$master in $macro_cells} {
    set kind macro
  } elseif {[dict exists $latches $name]} {
    set kind latch
  } else {
    set kind flop
  }
  set chain [chain_to $pin]
  set gates [llength [lsearch -all -index 2 $chain gate]]
  set leaf [expr {[llength $chain] ? [lindex $chain end 4] : "-"}]
  set port [dict exists $port_registers [get_full_name $instance]]
  set time [arrival $pin]
  puts $sinks [format "%s\t%s\t%s\t%d\t%.6f\t%d\t%d\t%s" $name $master $kind $port $time \
    [llength $chain] $gates $leaf]
  lappend deepest_candidates $pin [llength $chain] $time $instance
  incr count
}
close $sinks
if {$count == 0} {
  error "clock_figures: $clock_name reaches no register"
}

# Every cell on the clock paths, with the arrival at its input and output
set cells [open $out/clock_cells.tsv w]
puts $cells "output\tinstance\tmaster\tkind\tinput\tinput_ns\toutput_ns\tdepth\tprevious"
dict for {output chain} $chains {
  lassign [lindex $chain end] instance master kind input - input_time output_time
  set previous [expr {[llength $chain] > 1 ? [lindex $chain end-1 4] : "-"}]
  puts $cells [format "%s\t%s\t%s\t%s\t%s\t%.6f\t%.6f\t%d\t%s" $output $instance $master $kind $input \
    $input_time $output_time [llength $chain] $previous]
}
close $cells

# The deepest clock path against the one that the timer reports from that
# register, so that the walk is seen to follow the timer's arcs
set deepest ""
foreach {pin cells time instance} $deepest_candidates {
  if {$deepest eq "" || $cells > $deepest_cells || ($cells == $deepest_cells && $time > $deepest_time)} {
    lassign [list $pin $cells $time $instance] deepest deepest_cells deepest_time deepest_instance
  }
}
set deepest_name [get_full_name $deepest]
set text [report_text {
  report_checks -from $deepest_instance -format full_clock_expanded -path_delay max -digits 6 -fields {input_pin}
}]
set report [open $out/clock_deepest_timer.txt w]
puts $report $text
close $report
set timer_cells {}
set reached 0
foreach line [split $text \n] {
  if {[regexp {^\s*\S+\s+\S+\s+[\^v]\s+(\S+)/(\S+) \(\S+\)} $line -> instance pin]} {
    if {"$instance/$pin" eq $deepest_name} {
      set reached 1
      break
    }
    if {[lindex $timer_cells end] ne $instance} {
      lappend timer_cells $instance
    }
  }
}
set walked [lmap stage [chain_to $deepest] { lindex $stage 0 }]
if {!$reached} {
  error "clock_figures: the timer reports no path from $deepest_name with its clock path"
}
if {$timer_cells ne $walked} {
  error "clock_figures: the timer's clock path to $deepest_name has [llength $timer_cells] cells\
    ([join $timer_cells { }]), the walk [llength $walked] ([join $walked { }])"
}

set summary [open $out/clock_timing.txt w]
puts $summary "clock $clock_name"
puts $summary "netlist $::env(CLOCK_NETLIST)"
puts $summary "spef $::env(CLOCK_SPEF)"
puts $summary "sdc $::env(CLOCK_SDC)"
puts $summary "liberty [join $::env(CLOCK_LIBERTY) { }]"
puts $summary "sinks $count"
puts $summary "deepest $deepest_name $deepest_cells, the timer's clock path [llength $timer_cells]"
puts $summary "source_arrival_ns [format %.6f [arrival [get_ports $clock_name]]]"
puts $summary "tied [llength $tied] [join $tied { }]"
dict for {names number} $other_clocks {
  puts $summary "other $names $number"
}
close $summary
puts "clock_figures: $count register clock pins of $clock_name, [dict size $chains] cells on their paths"
