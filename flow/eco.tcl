# Timing ECO on the routed block

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco_input.odb 6_0_eco_input.sdc
read_sdc -mode func $::env(RESULTS_DIR)/6_0_eco_input.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Parasitics of the routed wires
# Sign-off extracts each corner apart, about 11% off the rules' nominal, and
# its slow corner read setup 0.12 ns worse than the flow's own extraction.
# Its files are taken where a sign-off run left them.
define_process_corner -ext_model_index 0 X
if {[info exists ::env(ECO_SPEF_DIR)] && $::env(ECO_SPEF_DIR) ne ""} {
  set slow_file [glob $::env(ECO_SPEF_DIR)/slow_*.spef]
  set fast_file [glob $::env(ECO_SPEF_DIR)/fast_*.spef]
} else {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/6_0_eco_input.spef
  set slow_file [set fast_file $::env(RESULTS_DIR)/6_0_eco_input.spef]
}
read_spef -corner slow $slow_file
read_spef -corner fast $fast_file
read_spef -name slow_wires $slow_file
read_spef -name fast_wires $fast_file
set ::scene_wires {slow slow_wires fast fast_wires}
source [file join [file dirname [info script]] test_modes.tcl]

puts "ECO input:"
report_worst_slack -max
report_worst_slack -min
report_tns

# Each net's pins and the places of their cells, to find what the repair
# touches. Only those nets lose their wires afterwards.
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set items {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend items [$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,][$inst getOrient]
    }
    dict set pins [$net getName] [lsort $items]
  }
  return $pins
}

# Fill out, nets noted
remove_fillers
set before [net_pins $block]

global_route -start_incremental

# Hold chains on late port paths
# Scan times the stream and bus inputs at their pins, so their paths carry
# hold delay, and the repairs of the tree and the global route stacked more
# of it than the function's budget leaves. Those chains go, and the hold
# repair puts back only what every scene needs.
set chains {}
foreach path [find_timing_paths -path_delay max -slack_max $::env(SETUP_SLACK_MARGIN) -group_path_count 1000 -endpoint_path_count 1] {
  if {[llength [get_ports -quiet [get_full_name [get_property $path startpoint]]]] == 0} {
    continue
  }
  foreach point [get_property $path points] {
    if {[regexp {^(hold\d+)/} [get_full_name [get_property $point pin]] -> name]} {
      lappend chains $name
    }
  }
}
set chains [lsort -unique $chains]
if {[llength $chains] > 0} {
  remove_buffers {*}$chains
}
utl::info FLW 51 "[llength $chains] hold cells taken off late port paths."

# Cells in place are locked, so that only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked [$inst getName]
  }
}

# Slew and capacitance on sign-off's parasitics first, where a rebuffered
# scan enable net read 3.0 ns of slew against a limit of 2.5 ns.
repair_design_helper

# Drivers near the slew limit on sign-off's wires
# Timing leaves the nets of scan_mode and scan_en without slews, since every
# mode holds them constant, so no repair sees them. One of 2.8 mm on an
# inverter of drive 1 read 2.57 ns at sign-off, whose slew check counts
# constant nets too, against the kit's 2.51 ns. With the two ports free for
# the moment, every driver whose loads read over 80% of that on the extracted
# wires takes the next drive strength of its cell.
unset_case_analysis [get_ports {scan_mode scan_en}]
set_max_transition [expr {0.8 * 2.5074}] [current_design]
proc stronger_master {name} {
  if {![regexp {^(.*)_(\d+)$} $name -> base drive]} {
    return ""
  }
  set best ""
  set best_drive 0
  foreach cell [get_lib_cells */${base}_*] {
    set other [get_name $cell]
    if {[regexp "^${base}_(\\d+)\$" $other -> other_drive] && $other_drive > $drive
        && ($best eq "" || $other_drive < $best_drive)} {
      set best $other
      set best_drive $other_drive
    }
  }
  return $best
}
for {set round 0} {$round < 3} {incr round} {
  with_output_to_variable slew_text { report_check_types -max_slew -violators }
  set drivers [dict create]
  foreach {- name} [regexp -all -line -inline {^(\S+/\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $slew_text] {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      utl::warn FLW 55 "slew report names $name, which is no pin."
      continue
    }
    foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      dict set drivers [get_cells -of_objects $driver] 1
    }
  }
  if {[dict size $drivers] == 0} {
    break
  }
  foreach cell [dict keys $drivers] {
    set name [get_full_name $cell]
    set master [get_property $cell ref_name]
    set stronger [stronger_master $master]
    if {$stronger eq ""} {
      utl::warn FLW 53 "$name ($master) is near the slew limit and has no stronger cell."
      continue
    }
    replace_cell $cell $stronger
    [sta::sta_to_db_inst $cell] setPlacementStatus PLACED
    utl::info FLW 54 "$name sized from $master to $stronger for slew."
  }
}
set_case_analysis 0 [get_ports {scan_mode scan_en}]

# The flow's hold margin stands for the gap between its extraction and
# sign-off's. On sign-off's own parasitics, 0.1 ns made the repair insert
# 1,144 cells for 27 endpoints, so the ECO keeps a smaller one.
set ::env(HOLD_SLACK_MARGIN) 0.04
repair_timing_helper
detailed_placement
foreach name $locked {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

set after [net_pins $block]
set touched 0
dict for {name pins} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
    continue
  }
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr touched
}
utl::info FLW 50 "ECO touched $touched nets."
global_route -end_incremental

# Antennas of the rerouted nets
# The incremental route reported a dozen antenna violations that nothing
# repaired, and one of them (an SRAM BIST address) reached sign-off at a
# ratio of 254. The repair keeps the margin of the first global route.
repair_antennas -ratio_margin 20
check_placement -verbose

# Routing, antennas, decap and fill
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log
source [file join [file dirname [info script]] decap.tcl]
global_connect
check_placement

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc

# The function's scenes on the new wires; sign-off times all modes.
puts "ECO output:"
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_0_eco_output.spef
read_spef $::env(RESULTS_DIR)/6_0_eco_output.spef
foreach corner {slow fast} {
  report_checks -path_delay max -scene $corner -format slack_only
  report_checks -path_delay min -scene $corner -format slack_only
}
