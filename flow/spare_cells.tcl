# Spare cell clusters for metal-only changes, placed after global placement
#
# The grid is derived in the floorplan document (section Spare cells): three
# rows of clusters in each logic band on columns of about 180 um, and, in the
# gaps between the macros of a row, the same pitches rounded to whole counts.
# A point that falls in a placement region moves out of it, to the side of the
# gap that it was planned for. Each cluster stands on two rows around its
# point, FIRM, so that no later placement moves it.

source [file join [file dirname [info script]] floorplan_plan.tcl]

set spare_block [ord::get_db_block]
set spare_db [ord::get_db]
set spare_dbu [$spare_block getDbUnitsPerMicron]

# Cluster mix (Floorplan, section Spare cells), two rows of cells
set ::spare_rows {
  {flop sg13g2_sdfrbpq_1 mux sg13g2_mux2_1 delay sg13g2_dlygate4sd3_1 tie sg13g2_tielo}
  {inv_a sg13g2_inv_2 inv_b sg13g2_inv_2 nand_a sg13g2_nand2_1 nand_b sg13g2_nand2_1
   nor_a sg13g2_nor2_1 nor_b sg13g2_nor2_1 aoi sg13g2_a21oi_1 xor sg13g2_xor2_1 buf sg13g2_buf_4}
}
set spare_column_pitch_limit 180.0
set spare_band_rows 3
set spare_min_gap_width 50.0
# Two sites between neighbouring cells of a cluster, the padding that
# detailed placement keeps on both sides of every cell
set spare_cell_gap 0.96

proc spare_um {value} {
  return [expr {double($value) / $::spare_dbu_value}]
}
set ::spare_dbu_value $spare_dbu

# Geometry: macros by row, bands between rows, gaps between macros
set die [$spare_block getDieArea]
set die_x0 [spare_um [$die xMin]]
set die_x1 [spare_um [$die xMax]]
set macro_rows [dict create]
foreach inst [$spare_block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  set key [format %.2f [spare_um [$box yMin]]]
  dict lappend macro_rows $key [list [spare_um [$box xMin]] [spare_um [$box xMax]] \
      [spare_um [$box yMin]] [spare_um [$box yMax]]]
}
if {[dict size $macro_rows] == 0} {
  utl::error FLW 70 "Spare cells: no macros found to derive the grid from."
}
set row_list {}
foreach key [lsort -real [dict keys $macro_rows]] {
  set boxes [lsort -real -index 0 [dict get $macro_rows $key]]
  set y0 [lindex $boxes 0 2]
  set y1 [lindex $boxes 0 3]
  foreach box $boxes {
    set y1 [expr {max($y1, [lindex $box 3])}]
  }
  lappend row_list [list $y0 $y1 $boxes]
}

set bands {}
for {set i 0} {$i + 1 < [llength $row_list]} {incr i} {
  set lower [lindex $row_list $i 1]
  set upper [lindex $row_list [expr {$i + 1}] 0]
  if {$upper - $lower > 100.0} {
    lappend bands [list $lower $upper]
  }
}

set gaps {}
foreach row $row_list {
  lassign $row y0 y1 boxes
  for {set i 0} {$i + 1 < [llength $boxes]} {incr i} {
    set gx0 [expr {[lindex $boxes $i 1] + $side_halo}]
    set gx1 [expr {[lindex $boxes [expr {$i + 1}] 0] - $side_halo}]
    if {$gx1 - $gx0 >= $spare_min_gap_width} {
      lappend gaps [list $gx0 $gx1 $y0 $y1]
    }
  }
}

# Regions that other cells may not enter
set region_boxes {}
foreach region [$spare_block getRegions] {
  foreach box [$region getBoundaries] {
    lappend region_boxes [list [spare_um [$box xMin]] [spare_um [$box xMax]] \
        [spare_um [$box yMin]] [spare_um [$box yMax]]]
  }
}

# Cluster footprint
set row_height 3.78
set footprint_width 0.0
foreach row $::spare_rows {
  set width 0.0
  foreach {kind master_name} $row {
    set master [$spare_db findMaster $master_name]
    if {$master eq "NULL"} {
      utl::error FLW 71 "Spare cells: $master_name is not in the libraries."
    }
    set width [expr {$width + [spare_um [$master getWidth]] + $spare_cell_gap}]
  }
  set footprint_width [expr {max($footprint_width, $width)}]
}
set half_width [expr {$footprint_width / 2.0 + 2.0}]

# Grid points
set column_count [expr {int(ceil(($die_x1 - $die_x0) / $spare_column_pitch_limit))}]
set pitch_x [expr {($die_x1 - $die_x0) / $column_count}]
set points {}
set pitch_y 0.0
foreach band $bands {
  lassign $band y0 y1
  set height [expr {$y1 - $y0}]
  set pitch_y [expr {max($pitch_y, $height / $spare_band_rows)}]
  for {set r 0} {$r < $spare_band_rows} {incr r} {
    for {set c 0} {$c < $column_count} {incr c} {
      lappend points [list [expr {$die_x0 + ($c + 0.5) * $pitch_x}] \
          [expr {$y0 + $height * (2 * $r + 1) / (2.0 * $spare_band_rows)}] band]
    }
  }
}
set band_points [llength $points]
foreach gap $gaps {
  lassign $gap x0 x1 y0 y1
  set nx [expr {max(1, int(round(($x1 - $x0) / $pitch_x)))}]
  set ny [expr {max(1, int(round(($y1 - $y0) / $pitch_y)))}]
  for {set i 0} {$i < $nx} {incr i} {
    for {set j 0} {$j < $ny} {incr j} {
      set x [expr {$x0 + ($x1 - $x0) * (2 * $i + 1) / (2.0 * $nx)}]
      set y [expr {$y0 + ($y1 - $y0) * (2 * $j + 1) / (2.0 * $ny)}]
      # out of a region, to the side of the gap that the point was planned for
      foreach box $region_boxes {
        lassign $box rx0 rx1 ry0 ry1
        if {$x > $rx0 - $half_width && $x < $rx1 + $half_width && $y > $ry0 && $y < $ry1} {
          if {$x < ($x0 + $x1) / 2.0} {
            set x [expr {$rx0 - $half_width}]
          } else {
            set x [expr {$rx1 + $half_width}]
          }
        }
      }
      lappend points [list $x $y gap]
    }
  }
}

# Rows by their origin, to find two free rows under a footprint
set rows_at [dict create]
foreach row [$spare_block getRows] {
  set box [$row getBBox]
  dict lappend rows_at [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}
proc spare_row_covers {rows_at y x0 x1} {
  if {![dict exists $rows_at $y]} {
    return ""
  }
  foreach span [dict get $rows_at $y] {
    if {[lindex $span 0] <= $x0 && [lindex $span 1] >= $x1} {
      return $span
    }
  }
  return ""
}
set row_step [expr {int(round($row_height * $spare_dbu))}]
set row_origin [lindex [lsort -integer [dict keys $rows_at]] 0]
set taken {}

# Offsets tried around a point, nearest first
set offsets {}
for {set dy -16} {$dy <= 16} {incr dy} {
  for {set dx -40} {$dx <= 40} {incr dx} {
    lappend offsets [list [expr {abs($dx) * 2.4 + abs($dy) * $row_height}] [expr {$dx * 2.4}] [expr {$dy * $row_height}]]
  }
}
set offsets [lsort -real -index 0 $offsets]

set ::spare_clusters {}
set index 0
foreach point $points {
  lassign $point px py kind
  set placed 0
  foreach offset $offsets {
    set cx [expr {$px + [lindex $offset 1]}]
    set cy [expr {$py + [lindex $offset 2]}]
    # bottom row of the pair, on the row grid
    set y_lower [expr {$row_origin + int(round(($cy * $spare_dbu - $row_step - $row_origin) / double($row_step))) * $row_step}]
    set y_upper [expr {$y_lower + $row_step}]
    set x0 [expr {int(round(($cx - $footprint_width / 2.0) * $spare_dbu))}]
    set x1 [expr {$x0 + int(round($footprint_width * $spare_dbu))}]
    set lower_span [spare_row_covers $rows_at $y_lower $x0 $x1]
    set upper_span [spare_row_covers $rows_at $y_upper $x0 $x1]
    if {$lower_span eq "" || $upper_span eq ""} {
      continue
    }
    set site_width [lindex $lower_span 3]
    set x0 [expr {[lindex $lower_span 0] + (($x0 - [lindex $lower_span 0]) / $site_width) * $site_width}]
    set x1 [expr {$x0 + int(round($footprint_width * $spare_dbu))}]
    set ux0 [spare_um $x0]
    set ux1 [spare_um $x1]
    set uy0 [spare_um $y_lower]
    set uy1 [spare_um [expr {$y_upper + $row_step}]]
    if {[boxes_overlap $region_boxes [expr {$ux0 - 1.0}] [expr {$ux1 + 1.0}] $uy0 $uy1]} {
      continue
    }
    if {[boxes_overlap $taken [expr {$ux0 - 5.0}] [expr {$ux1 + 5.0}] $uy0 $uy1]} {
      continue
    }
    lappend taken [list $ux0 $ux1 $uy0 $uy1]
    lappend ::spare_clusters [list $index $x0 $y_lower [lindex $lower_span 2] $y_upper [lindex $upper_span 2] \
        $px $py $kind]
    set placed 1
    break
  }
  if {!$placed} {
    utl::error FLW 72 "Spare cells: no free place for the cluster planned at ([format %.1f $px], [format %.1f $py])."
  }
  incr index
}

# Cells: inputs on the cluster's own tie cell, outputs open, kept as placed
set cell_count 0
set cell_area 0.0
foreach cluster $::spare_clusters {
  lassign $cluster k x0 y_lower orient_lower y_upper orient_upper px py kind
  set prefix [format spare_%03d $k]
  set tie_net [odb::dbNet_create $spare_block ${prefix}_tie_lo]
  $tie_net setSigType SIGNAL
  set row_index 0
  foreach row $::spare_rows y [list $y_lower $y_upper] orient [list $orient_lower $orient_upper] {
    set x $x0
    foreach {kind master_name} $row {
      set master [$spare_db findMaster $master_name]
      set inst [odb::dbInst_create $spare_block $master ${prefix}_$kind]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      foreach mterm [$master getMTerms] {
        set sig [$mterm getSigType]
        if {$sig eq "POWER" || $sig eq "GROUND"} {
          continue
        }
        set iterm [$inst findITerm [$mterm getName]]
        if {$kind eq "tie"} {
          $iterm connect $tie_net
        } elseif {[$mterm getIoType] eq "INPUT"} {
          $iterm connect $tie_net
        }
      }
      $inst setDoNotTouch 1
      incr cell_count
      set cell_area [expr {$cell_area + [spare_um [$master getWidth]] * [spare_um [$master getHeight]]}]
      set x [expr {$x + [$master getWidth] + int(round($spare_cell_gap * $spare_dbu))}]
    }
    incr row_index
  }
  $tie_net setDoNotTouch 1
}
global_connect

utl::info FLW 73 "[llength $::spare_clusters] spare clusters ($band_points in the bands, [expr {[llength $::spare_clusters] - $band_points}] in the gaps between macros), $cell_count cells, [format %.1f $cell_area] um2; columns every [format %.2f $pitch_x] um, band rows every [format %.2f $pitch_y] um."
