# Shared by both passes of the clock trial
set lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
define_corners slow
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $lib/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty -corner slow $lib/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib

proc master {name} { return [[ord::get_db] findMaster $name] }

proc place_cell {block name cell x y} {
  set dbu [$block getDbUnitsPerMicron]
  set m [master $cell]
  set inst [odb::dbInst_create $block $m $name]
  $inst setLocation [expr {round($x * $dbu) - [$m getWidth] / 2}] [expr {round($y * $dbu) - [$m getHeight] / 2}]
  $inst setPlacementStatus PLACED
  return $inst
}

# The cells of a table's "cell" lines, placed with their output nets
proc place_listed {block lines} {
  set cells {}
  foreach line $lines {
    set f [split $line "\t"]
    if {[lindex $f 0] eq "cell"} {
      lassign $f - name cell x y input output
      place_cell $block $name $cell $x $y
      clock_net $block $output
      lappend cells [list $name $input $output]
    }
  }
  return $cells
}

proc clock_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
  }
  return $net
}

# Arrival of clk's rising edge and slew at the clock pins of every cell, without derates
proc write_arrivals {block path} {
  set out [open $path w]
  set count 0
  foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv|dlygate)} $cell]} {
      if {![string match clock_* [$inst getName]] && ![string match clkbuf* [$inst getName]] && ![string match clkload* [$inst getName]]} { continue }
      set pins {A X}
    } elseif {[string match *lgcp* $cell]} {
      set pins {CLK GCLK}
    } elseif {[[$inst getMaster] isSequential]} {
      set pins {CLK GATE_N}
    } else {
      continue
    }
    foreach name $pins {
      set iterm [$inst findITerm $name]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { continue }
      set pin [sta::db_to_sta_pin $iterm]
      set arrival [get_property $pin arrival_max_rise]
      set slew [get_property $pin slew_max_rise]
      if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} { continue }
      puts $out "[plain [$inst getName]]/$name\t$arrival\t$slew"
      incr count
    }
  }
  close $out
  puts "arrivals: $count pins"
}

# The database keeps brackets in instance names escaped
proc plain {name} { return [string map {"\\" ""} $name] }
proc find_inst {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { set inst [$block findInst [string map {"\[" "\\\[" "\]" "\\\]"} $name]] }
  if {$inst eq "NULL"} { error "no instance $name" }
  return $inst
}
