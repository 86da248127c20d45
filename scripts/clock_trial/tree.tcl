# Clock trial, pass 1: the plan's cells on the baseline placement, then the tree builder on the gated nets
source [file join [file dirname [info script]] common.tcl]
read_db $::env(TRIAL_BASE_ODB)
read_sdc $::env(TRIAL_BASE_SDC)
source $platform/setRC.tcl
set block [ord::get_db_block]

# Gate copies on the plan's grid, from a copy of the flow's copy step with
# only its pitch changed
source $::env(TRIAL_GATE_COPIES)

# Every load of clk comes off it and goes where the placement says
set clk [$block findNet clk]
set loads {}
foreach iterm [$clk getITerms] {
  if {![$iterm isOutputSignal]} { lappend loads $iterm }
}
foreach iterm $loads { $iterm disconnect }
set handle [open $::env(PLACEMENT)]
set lines [split [read $handle] "\n"]
close $handle
set cells [place_listed $block $lines]
foreach entry $cells {
  lassign $entry name input output
  set inst [$block findInst $name]
  [$inst findITerm A] connect [clock_net $block $input]
  [$inst findITerm X] connect [$block findNet $output]
}
set level_of [dict create]
set hung 0
foreach line $lines {
  set f [split $line "\t"]
  switch -- [lindex $f 0] {
    ungated {
      lassign $f - inst pin net
      [[find_inst $block $inst] findITerm $pin] connect [$block findNet $net]
      incr hung
    }
    sram {
      lassign $f - inst net
      [[find_inst $block $inst] findITerm CLK] connect [$block findNet $net]
      incr hung
    }
    gated {
      lassign $f - inst net
      dict set level_of $inst $net
    }
  }
}
set gated_nets {}
foreach inst [$block getInsts] {
  if {![string match *lgcp* [[$inst getMaster] getName]]} { continue }
  set clock_pin [$inst findITerm CLK]
  if {[$clock_pin getNet] ne "NULL"} { continue }
  set votes [dict create]
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    set name [plain [[$iterm getInst] getName]]
    if {[dict exists $level_of $name]} { dict incr votes [dict get $level_of $name] }
  }
  if {[dict size $votes] == 0} { error "no level for [$inst getName]" }
  set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
  $clock_pin connect [$block findNet $best]
  lappend gated_nets [[$inst findITerm GCLK] getNet]
  incr hung
}
set open 0
foreach iterm $loads { if {[$iterm getNet] eq "NULL"} { incr open; puts "OPEN [[$iterm getInst] getName]/[[$iterm getMTerm] getName]" } }
puts "placed [llength $cells] cells, hung $hung loads, [llength $gated_nets] gated nets, $open clock pins open"
if {$open} { error "clock pins left open" }

detailed_placement
foreach entry $cells {
  set name [lindex $entry 0]
  set_dont_touch [get_cells $name]
  set_dont_touch [get_nets [lindex $entry 2]]
}
set_max_fanout 8 [current_design]

set nets {}
foreach net $gated_nets { lappend nets [$net getName] }
puts "tree builder: $::env(TRIAL_CTS_OPTIONS)"
clock_tree_synthesis -clk_nets $nets {*}$::env(TRIAL_CTS_OPTIONS)
set_propagated_clock [all_clocks]
unset_timing_derate
detailed_placement
estimate_parasitics -placement
report_clock_skew
set out $::env(TRIAL_DIR)
write_arrivals $block $out/trial_arrivals.tsv
write_def $out/trial.def
write_db $out/trial.odb
exit
