# Rows around the SRAMs

# The kit has no tap or end cap cells, so only the rows are cut. Rows keep
# the side halo from the macro sides and the pin halo from the pin edges,
# which also clears the gaps between neighbouring macros.
source [file join [file dirname [info script]] floorplan_plan.tcl]
cut_rows -halo_width_x $side_halo -halo_width_y $pin_halo

# Rows at the west and east die edges
# The core keeps the die's width, since the west and east macros stand on
# its edges and the grid counts its strap offsets from the core. The wells
# of a cell reach 0.24 um past its outline, so every row that reaches the
# west or east edge gives up one site at that end, and no cell or filler
# stands within that overhang of the die edge.
set edge_block [ord::get_db_block]
set edge_die [$edge_block getDieArea]
set edge_cut 0
foreach row [$edge_block getRows] {
  set box [$row getBBox]
  set site [$row getSite]
  set site_width [$site getWidth]
  set x0 [$box xMin]
  set x1 [$box xMax]
  set sites [$row getSiteCount]
  set cut_west [expr {$x0 <= [$edge_die xMin]}]
  set cut_east [expr {$x1 >= [$edge_die xMax]}]
  if {!$cut_west && !$cut_east} {
    continue
  }
  if {$cut_west} {
    incr x0 $site_width
    incr sites -1
  }
  if {$cut_east} {
    incr sites -1
  }
  set name [$row getName]
  set y [lindex [$row getOrigin] 1]
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  odb::dbRow_destroy $row
  odb::dbRow_create $edge_block $name $site $x0 $y $orient HORIZONTAL $sites $spacing
  incr edge_cut
}
foreach row [$edge_block getRows] {
  set box [$row getBBox]
  if {[$box xMin] < [$edge_die xMin] + [[$row getSite] getWidth]
      || [$box xMax] > [$edge_die xMax] - [[$row getSite] getWidth]} {
    utl::error FLW 62 "Row [$row getName] still reaches within a site of the west or east die edge."
  }
}
utl::info FLW 63 "$edge_cut rows cut back by one site at the west or east die edge."
