# Timing repair behind the clock tree

# The constraints are read again with the tree built, so that port budgets
# count from the propagated clock rather than an ideal one.
set ::clock_tree_built 1
read_sdc -mode func $::env(BLOCK_SDC)
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] test_modes.tcl]

# Registers that hang straight on a port or a clock gate
# The tree builder may leave a net of ten registers or fewer as it is, and
# sign-off wants a buffered tree at every register.
set block [ord::get_db_block]
set buffered 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" && [$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver {}
  set registers 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal]} {
      set driver $master
    } elseif {![$master isBlock] && [$master isSequential] && [[$iterm getMTerm] getSigType] eq "CLOCK"
              && ![string match "*lgcp*" [$master getName]]} {
      incr registers
    }
  }
  set from_port [expr {[llength [$net getBTerms]] > 0}]
  if {$registers == 0 || !($from_port || ($driver ne {} && [string match "*lgcp*" [$driver getName]]))} {
    continue
  }
  regsub -all {[^A-Za-z0-9_]} [$net getName] _ name
  insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_8 -buffer_name clock_leaf_$name -net_name clock_leaf_$name
  incr buffered
}
utl::info FLW 40 "$buffered small clock nets buffered."

# Scan ends behind clock gates
# A chain may start or end at a capture flop behind an SRAM's capture gate,
# whose leaves come about 0.6 ns after the rest of the tree, and sign-off
# holds the registers of port paths within 0.5 ns of the mean arrival.
# Those flops get a buffer of their own straight behind the gate's output.
# Hung on the small gate cell itself, five of them saw 396 ps of slew.
set chain_ends {}
foreach bterm [$block getBTerms] {
  set forward [string match scan_in* [$bterm getName]]
  if {!$forward && ![string match scan_out* [$bterm getName]]} {
    continue
  }
  set nets [list [$bterm getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set output [$iterm isOutputSignal]
      if {[regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]] && $output != $forward} {
        set other [expr {$forward ? ([$inst findITerm X] ne "NULL" ? "X" : "Y") : "A"}]
        lappend nets [[$inst findITerm $other] getNet]
      } elseif {[[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] eq ($forward ? "SCD" : "Q")} {
        lappend chain_ends $inst
      }
    }
  }
}

set rehung 0
set by_gate [dict create]
foreach flop $chain_ends {
  set clock_net [[$flop findITerm CLK] getNet]
  set net $clock_net
  set gate_net {}
  for {set level 0} {$level < 8 && $gate_net eq {}} {incr level} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {}} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match "*lgcp*" $master]} {
      set gate_net $net
    } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  if {$gate_net ne {} && $gate_net ne $clock_net} {
    [$flop findITerm CLK] disconnect
    [$flop findITerm CLK] connect $gate_net
    dict lappend by_gate [$gate_net getName] [get_pins "[$flop getName]/CLK"]
    incr rehung
  }
}
dict for {name pins} $by_gate {
  regsub -all {[^A-Za-z0-9_]} $name _ suffix
  insert_buffer -load_pins $pins -buffer_cell sg13g2_buf_8 -buffer_name scan_end_$suffix -net_name scan_end_$suffix
}
utl::info FLW 41 "$rehung of [llength $chain_ends] scan chain ends moved behind [dict size $by_gate] buffers on their clock gates."

source [file join [file dirname [info script]] scan_places.tcl]
estimate_parasitics -placement
scan_flops_hold
repair_timing_helper
scan_flops_release
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
