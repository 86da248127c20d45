# IDCODE tie cell pairs, each beside the TAP gate that it feeds
#
# Each pair stands FIRM at the free place nearest to its gate, the high cell
# left of the low cell, two sites apart, so that a metal-only change can move
# the bit's wire from one cell of the pair to the other. In one bank at the
# centre of the gates, which span 185 um of the TAP, the farthest tie of
# build q3 stood 181 um from its gate.
source [file join [file dirname [info script]] floorplan_plan.tcl]

set tie_block [ord::get_db_block]
set tie_dbu [$tie_block getDbUnitsPerMicron]
set tie_gap [expr {int(round(0.96 * $tie_dbu))}]

# Pairs and the gates that they feed
set tie_pairs {}
for {set bit 1} {$bit < 32} {incr bit} {
  set high [$tie_block findInst "u_tap.u_idcode.g_bit\\\[$bit\\\].u_high"]
  set low [$tie_block findInst "u_tap.u_idcode.g_bit\\\[$bit\\\].u_low"]
  if {$high eq "NULL" || $low eq "NULL"} {
    utl::error FLW 75 "IDCODE bit $bit has no pair of tie cells."
  }
  set gates {}
  foreach tie [list $high $low] {
    foreach tie_iterm [$tie getITerms] {
      set net [$tie_iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {[$iterm getInst] ne $tie} {
          lappend gates [$iterm getInst]
        }
      }
    }
  }
  if {[llength $gates] != 1} {
    utl::error FLW 76 "IDCODE bit $bit: its tie pair feeds [llength $gates] pins, expected one."
  }
  lappend tie_pairs [list $bit $high $low [lindex $gates 0]]
}

# Rows, regions and fixed cells to keep clear of
set rows_at [dict create]
foreach row [$tie_block getRows] {
  set box [$row getBBox]
  dict lappend rows_at [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}
set row_origin [lindex [lsort -integer [dict keys $rows_at]] 0]
set row_step [[[lindex [$tie_block getRows] 0] getSite] getHeight]
set blocked {}
foreach region [$tie_block getRegions] {
  foreach box [$region getBoundaries] {
    lappend blocked [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
  }
}
foreach inst [$tie_block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM FIXED LOCKED} && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend blocked [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
  }
}

# Places tried around a gate, nearest first
set tie_width [[[lindex $tie_pairs 0 1] getMaster] getWidth]
set pair_width [expr {2 * $tie_width + $tie_gap}]
set step [expr {[[[lindex [$tie_block getRows] 0] getSite] getWidth] * 2}]
set offsets {}
for {set dy -12} {$dy <= 12} {incr dy} {
  for {set dx -30} {$dx <= 30} {incr dx} {
    lappend offsets [list [expr {abs($dx) * $step + abs($dy) * $row_step}] [expr {$dx * $step}] [expr {$dy * $row_step}]]
  }
}
set offsets [lsort -integer -index 0 $offsets]

set farthest 0.0
foreach pair $tie_pairs {
  lassign $pair bit high low gate
  lassign [$gate getLocation] gate_x gate_y
  set place {}
  foreach offset $offsets {
    set y [expr {$row_origin + int(round(($gate_y + [lindex $offset 2] - $row_origin) / double($row_step))) * $row_step}]
    if {![dict exists $rows_at $y]} {
      continue
    }
    set x_want [expr {$gate_x + [lindex $offset 1] - $pair_width / 2}]
    foreach span [dict get $rows_at $y] {
      lassign $span rx0 rx1 orient site_width
      set x [expr {$rx0 + (($x_want - $rx0) / $site_width) * $site_width}]
      if {$x < $rx0 || $x + $pair_width > $rx1} {
        continue
      }
      if {[boxes_overlap $blocked [expr {$x - $tie_gap}] [expr {$x + $pair_width + $tie_gap}] $y [expr {$y + $row_step}]]} {
        continue
      }
      set place [list $x $y $orient]
      break
    }
    if {$place ne ""} {
      break
    }
  }
  if {$place eq ""} {
    utl::error FLW 78 "No free place for IDCODE tie pair $bit near [$gate getName]."
  }
  lassign $place x y orient
  foreach inst [list $high $low] {
    $inst setPlacementStatus PLACED
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set x [expr {$x + $tie_width + $tie_gap}]
  }
  lappend blocked [list [lindex $place 0] [expr {[lindex $place 0] + $pair_width}] $y [expr {$y + $row_step}]]
  set distance [expr {(abs([lindex $place 0] - $gate_x) + abs($y - $gate_y)) / double($tie_dbu)}]
  set farthest [expr {max($farthest, $distance)}]
}
utl::info FLW 77 "31 IDCODE tie pairs placed beside their gates, the farthest [format %.1f $farthest] um away."
