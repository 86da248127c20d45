# IDCODE tie cell pairs, side by side near the TAP
#
# The 31 pairs stand together in a small bank, FIRM, centred on the TAP's
# capture gates that they feed. In each pair the high cell stands left of the
# low cell, two sites apart, so that a metal-only change can move a bit's wire
# from one cell of the pair to the other.
source [file join [file dirname [info script]] floorplan_plan.tcl]

set tie_block [ord::get_db_block]
set tie_db [ord::get_db]
set tie_dbu [$tie_block getDbUnitsPerMicron]
set tie_pairs_per_row 4
set tie_gap [expr {int(round(0.96 * $tie_dbu))}]

# Pairs and the places of the gates that they feed
set tie_pairs {}
set sum_x 0.0
set sum_y 0.0
for {set bit 1} {$bit < 32} {incr bit} {
  set high [$tie_block findInst "u_tap.u_idcode.g_bit\\\[$bit\\\].u_high"]
  set low [$tie_block findInst "u_tap.u_idcode.g_bit\\\[$bit\\\].u_low"]
  if {$high eq "NULL" || $low eq "NULL"} {
    utl::error FLW 75 "IDCODE bit $bit has no pair of tie cells."
  }
  set connected {}
  foreach inst [list $high $low] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [lsearch {POWER GROUND} [$net getSigType]] < 0 && [llength [$net getITerms]] > 1} {
        lappend connected $inst
      }
    }
  }
  if {[llength $connected] != 1} {
    utl::error FLW 76 "IDCODE bit $bit: [llength $connected] tie cells connected, expected one."
  }
  foreach tie_iterm [[lindex $connected 0] getITerms] {
    set net [$tie_iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne [lindex $connected 0]} {
        lassign [[$iterm getInst] getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
    }
  }
  lappend tie_pairs [list $bit $high $low]
}
set centre_x [expr {$sum_x / 31}]
set centre_y [expr {$sum_y / 31}]

# Bank size
set tie_width [[[lindex $tie_pairs 0 1] getMaster] getWidth]
set pair_width [expr {2 * $tie_width + $tie_gap}]
set bank_width [expr {$tie_pairs_per_row * ($pair_width + $tie_gap) - $tie_gap}]
set bank_rows [expr {int(ceil(31.0 / $tie_pairs_per_row))}]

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

# Nearest legal place for the bank, searched outward from the centre
set place {}
set step [expr {int(round(2.4 * $tie_dbu))}]
set offsets {}
for {set dy -20} {$dy <= 20} {incr dy} {
  for {set dx -40} {$dx <= 40} {incr dx} {
    lappend offsets [list [expr {abs($dx) * $step + abs($dy) * $row_step}] [expr {$dx * $step}] [expr {$dy * $row_step}]]
  }
}
foreach offset [lsort -integer -index 0 $offsets] {
  set y0 [expr {$row_origin + int(round(($centre_y + [lindex $offset 2] - $bank_rows * $row_step / 2 - $row_origin) / double($row_step))) * $row_step}]
  set x_want [expr {int($centre_x + [lindex $offset 1] - $bank_width / 2)}]
  set spans {}
  for {set r 0} {$r < $bank_rows} {incr r} {
    set y [expr {$y0 + $r * $row_step}]
    set found ""
    if {[dict exists $rows_at $y]} {
      foreach span [dict get $rows_at $y] {
        lassign $span rx0 rx1 orient site_width
        set x [expr {$rx0 + (($x_want - $rx0) / $site_width) * $site_width}]
        if {$x >= $rx0 && $x + $bank_width <= $rx1} {
          set found [list $x $y $orient]
        }
      }
    }
    if {$found eq ""} {
      break
    }
    lappend spans $found
  }
  if {[llength $spans] != $bank_rows} {
    continue
  }
  set x0 [lindex $spans 0 0]
  if {[llength [lsort -unique [lmap span $spans {lindex $span 0}]]] != 1} {
    continue
  }
  if {[boxes_overlap $blocked [expr {$x0 - $tie_gap}] [expr {$x0 + $bank_width + $tie_gap}] $y0 \
      [expr {$y0 + $bank_rows * $row_step}]]} {
    continue
  }
  set place $spans
  break
}
if {$place eq ""} {
  utl::error FLW 78 "No free place for the IDCODE tie bank near the TAP."
}

# Pairs in bit order, four to a row
set index 0
foreach pair $tie_pairs {
  lassign $pair bit high low
  lassign [lindex $place [expr {$index / $tie_pairs_per_row}]] x y orient
  set x [expr {$x + ($index % $tie_pairs_per_row) * ($pair_width + $tie_gap)}]
  foreach inst [list $high $low] {
    $inst setPlacementStatus PLACED
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set x [expr {$x + $tie_width + $tie_gap}]
  }
  incr index
}
lassign [lindex $place 0] bank_x bank_y
utl::info FLW 77 "31 IDCODE tie pairs in a bank at ([format %.2f [expr {double($bank_x) / $tie_dbu}]], [format %.2f [expr {double($bank_y) / $tie_dbu}]]) um, [format %.1f [expr {hypot($bank_x - $centre_x, $bank_y - $centre_y) / $tie_dbu}]] um from the capture gates' centre."
