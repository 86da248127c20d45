# Revision 1.2 on the routed database of release 1.1
#
# Metal and vias only: spare cells and the IDCODE tie pair are wired in by
# the table in connections.txt, four spare flops join the scan chains as
# chain_links.txt says, and only the nets whose pins changed are routed
# again. No cell is added, removed, moved or resized.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_rev12_input.odb 6_0_rev12_input.sdc
set block [ord::get_db_block]
set here [file dirname [info script]]

# Table of the change
proc read_table {path} {
  set rows {}
  set handle [open $path]
  foreach line [split [read $handle] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    lappend rows $line
  }
  close $handle
  return $rows
}

set connections [read_table [file join $here connections.txt]]
set links [read_table [file join $here chain_links.txt]]
set spares [read_table [file join $here spare_use.txt]]

# Start: the cells and their places, which the change must leave as they are
proc cell_places {block} {
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  return $places
}
set start_places [cell_places $block]

proc find_inst {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 120 "The change names $name, which the 1.1 layout lacks."
  }
  return $inst
}

# Spares taken: the list must be exactly the spare cells that the table wires
set wired {}
foreach row $connections {
  set name [lindex $row 0]
  if {[string match spare_* $name]} {
    lappend wired $name
  }
}
foreach row $links {
  lappend wired [lindex $row 0]
}
if {[lsort -unique $wired] ne [lsort -unique $spares]} {
  utl::error FLW 121 "spare_use.txt lists [lsort -unique $spares], the change wires [lsort -unique $wired]."
}
foreach name $spares {
  set inst [find_inst $block $name]
  if {[$inst getPlacementStatus] ne "FIRM" || ![$inst isDoNotTouch]} {
    utl::error FLW 122 "$name is not a FIRM, dont_touch spare cell."
  }
}

# Each pin that changes net
set touched [dict create]
set held_nets {}
proc net_of {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    if {![string match rev12_* $name]} {
      utl::error FLW 123 "Net $name is not on the 1.1 layout, and only rev12_* nets are new."
    }
    set net [odb::dbNet_create $block $name]
    $net setSigType SIGNAL
  }
  return $net
}
proc rewire {block inst_name pin_name net_name} {
  global touched held_nets
  set inst [find_inst $block $inst_name]
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    utl::error FLW 124 "$inst_name has no pin $pin_name."
  }
  set net [net_of $block $net_name]
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend held_nets $net
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {[$old getName] eq $net_name} {
      utl::error FLW 125 "$inst_name/$pin_name is already on $net_name."
    }
    dict set touched [$old getName] 1
    if {[$old isDoNotTouch]} {
      $old setDoNotTouch 0
      lappend held_nets $old
    }
  }
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  dict set touched $net_name 1
  utl::info FLW 126 "$inst_name/$pin_name: [expr {$old eq "NULL" ? "open" : [$old getName]}] -> $net_name"
}

# Global routes of the 1.1 layout, updated at the end for the touched nets
global_route -start_incremental

foreach row $connections {
  rewire $block {*}$row
}

# New flops into the chains: A -> new -> B, where B took A's output
foreach row $links {
  lassign $row flop_name before_name
  set before [find_inst $block $before_name]
  set chain_net [[$before findITerm Q] getNet]
  set next {}
  foreach iterm [$chain_net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend next [$iterm getInst]
    }
  }
  if {[llength $next] != 1} {
    utl::error FLW 127 "$before_name feeds [llength $next] scan inputs, expected one."
  }
  set next_name [[lindex $next 0] getName]
  set flop_q [[[find_inst $block $flop_name] findITerm Q] getNet]
  rewire $block $flop_name SCD [$chain_net getName]
  rewire $block $next_name SCD [$flop_q getName]
}

foreach name $spares {
  [$block findInst $name] setDoNotTouch 1
}
foreach net [lsort -unique $held_nets] {
  $net setDoNotTouch 1
}

# Every other net keeps its wires: the router may not move them to make way.
set kept {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]] || [$net isDoNotTouch]} {
    continue
  }
  $net setDoNotTouch 1
  lappend kept $net
}

set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
utl::info FLW 128 "[llength $connections] connections and [llength $links] chain links changed, $rerouted nets to route, [llength $kept] nets held."
global_route -end_incremental

# Antenna faults are cured by bridges to a higher layer, never by diodes.
detailed_route -bridge_antennas -output_drc $::env(REPORTS_DIR)/6_0_rev12_drc.rpt -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/6_0_rev12_antennas.log

foreach net $kept {
  $net setDoNotTouch 0
}

# Cells, places and orientations as at the start
set moved 0
dict for {name place} [cell_places $block] {
  if {![dict exists $start_places $name] || [dict get $start_places $name] ne $place} {
    utl::warn FLW 129 "$name differs from the start: $place"
    incr moved
  }
}
if {$moved > 0 || [dict size [cell_places $block]] != [dict size $start_places]} {
  utl::error FLW 130 "$moved cells added, moved or resized by the change."
}
check_placement

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc

# Timing of the change on its own extraction; sign-off times every mode.
puts "Change output:"
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_0_rev12_output.spef
read_spef $::env(RESULTS_DIR)/6_0_rev12_output.spef
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  report_checks -path_delay max -scene $corner -format slack_only
  report_checks -path_delay min -scene $corner -format slack_only
}
set new_flops {}
foreach row $links {
  lappend new_flops [get_cells [lindex $row 0]]
}
report_checks -path_delay max -scene slow -to [get_pins -of_objects $new_flops -filter "direction == input"] \
  -group_path_count 8 -fields {slew cap fanout}
report_checks -path_delay min -scene fast -to [get_pins -of_objects $new_flops -filter "direction == input"] \
  -group_path_count 8
report_checks -path_delay max -scene slow -to [get_ports {cur_ready ref_ready}] -group_path_count 4
report_checks -path_delay max -scene slow -through [get_nets {rev12_*}] -group_path_count 8
