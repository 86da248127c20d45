# Clock trial, pass 2: port leaves, pads and spare leaves of the alignment on the tree of pass 1
source [file join [file dirname [info script]] common.tcl]
set out $::env(TRIAL_DIR)
read_db $out/trial.odb
read_sdc $::env(TRIAL_BASE_SDC)
source $platform/setRC.tcl
set block [ord::get_db_block]

set handle [open $::env(ALIGNMENT)]
set lines [split [read $handle] "\n"]
close $handle
# The alignment reconnects nets of the plan, which pass 1 held dont_touch
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} { $net setDoNotTouch 0 }
}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} { $inst setDoNotTouch 0 }
}
set cells [place_listed $block $lines]
foreach entry $cells {
  lassign $entry name input output
  set inst [$block findInst $name]
  set in [$block findNet $input]
  if {$in eq "NULL"} { set in [$block findNet [string map {"\[" "\\\[" "\]" "\\\]"} $input]] }
  if {$in eq "NULL"} { error "no net $input" }
  [$inst findITerm A] connect $in
  [$inst findITerm X] connect [$block findNet $output]
}
set moved 0
foreach line $lines {
  set f [split $line "\t"]
  if {[lindex $f 0] eq "connect"} {
    lassign $f - inst pin net
    set iterm [[find_inst $block $inst] findITerm $pin]
    $iterm disconnect
    $iterm connect [$block findNet $net]
    incr moved
  }
}
puts "placed [llength $cells] cells, moved $moved pins"
detailed_placement
foreach net [$block getNets] {
  if {[string match clock_* [$net getName]]} { $net setDoNotTouch 1 }
}
foreach inst [$block getInsts] {
  if {[string match clock_* [$inst getName]]} { $inst setDoNotTouch 1 }
}
set_propagated_clock [all_clocks]
unset_timing_derate
estimate_parasitics -placement
report_clock_skew
write_arrivals $block $out/aligned_arrivals.tsv
write_def $out/aligned.def
exit
