# Floorplan sizes shared by the floorplan, pin and grid scripts (um)

set pin_halo 20.0

# The rows keep a TopMetal1 strap width (16 um) and a site from the macro
# sides. A strap that crosses a macro side carries the SRAM grid's vias, and
# with 10 um the last rail under it got a via stack of its own that
# overlapped them (TopVia1 cut short and cut spacing).
set side_halo 17.0
set macro_gap 10.0
set row_gap 3.78
set min_channel_width 80.0

proc snap_to_grid {value} {
  set grid 0.005
  return [format %.3f [expr {round($value / $grid) * $grid}]]
}

# Whether a box {x0 x1 y0 y1} overlaps any of a list of such boxes
proc boxes_overlap {boxes x0 x1 y0 y1} {
  foreach box $boxes {
    lassign $box bx0 bx1 by0 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
      return 1
    }
  }
  return 0
}
