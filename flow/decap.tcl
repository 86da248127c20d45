# Decap and fill in the row gaps of the routed block
# The kit's decap cells draw Metal1 to 0.13 um from their sides. A Via1
# landing that the router put near the side of a neighbouring cell, while the
# gap beside it was empty, can then sit closer than rule M1.b allows (0.18 um).
# Each decap is held against the routed Metal1 of the signal nets at the
# wide-metal spacing of rule M1.e (0.22 um) and taken out where it comes
# closer. Plain fill cells close the gaps that are left.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set keepout [expr {round(0.22 * $dbu)}]
set bin [expr {5 * $dbu}]

# The narrow fill cells come along because a gap must be filled whole.
filler_placement -prefix DECAP_ {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}

# Routed Metal1 of the signal nets, by bins of 5 um
set metal1 [dict create]
set via_boxes [dict create]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set itr [odb::dbWireShapeItr]
  $itr begin [$net getWire]
  while {[$itr next $shape]} {
    set boxes {}
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      if {[[$via getBottomLayer] getName] ne "Metal1"} {
        continue
      }
      # A via's Metal1 box, placed by the offset of its whole outline
      set name [$via getName]
      if {![dict exists $via_boxes $name]} {
        set outline [$via getBBox]
        set local {}
        foreach box [$via getBoxes] {
          set layer [$box getTechLayer]
          if {$layer ne "NULL" && [$layer getName] eq "Metal1"} {
            lappend local [list [expr {[$box xMin] - [$outline xMin]}] [expr {[$box yMin] - [$outline yMin]}] \
                                [expr {[$box xMax] - [$outline xMin]}] [expr {[$box yMax] - [$outline yMin]}]]
          }
        }
        dict set via_boxes $name $local
      }
      set x [$shape xMin]
      set y [$shape yMin]
      foreach box [dict get $via_boxes $name] {
        lassign $box x1 y1 x2 y2
        lappend boxes [list [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
      }
    } elseif {[[$shape getTechLayer] getName] eq "Metal1"} {
      lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
    foreach box $boxes {
      lassign $box x1 y1 x2 y2
      for {set i [expr {$x1 / $bin}]} {$i <= $x2 / $bin} {incr i} {
        for {set j [expr {$y1 / $bin}]} {$j <= $y2 / $bin} {incr j} {
          dict lappend metal1 $i,$j $box
        }
      }
    }
  }
}

# Metal1 of each decap master, with its orientation applied per instance
set decap_metal [dict create]
foreach name {sg13g2_decap_8 sg13g2_decap_4} {
  set master [[ord::get_db] findMaster $name]
  set boxes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        # The rails run on along the row whatever fills it.
        if {[[$box getTechLayer] getName] eq "Metal1"
            && !([$box xMin] <= 0 && [$box xMax] >= [$master getWidth])} {
          lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  dict set decap_metal $name [list [$master getWidth] [$master getHeight] $boxes]
}

# Decap too close to routed Metal1 out
set kept 0
set dropped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![dict exists $decap_metal $name]} {
    continue
  }
  lassign [dict get $decap_metal $name] width height boxes
  set outline [$inst getBBox]
  set origin_x [$outline xMin]
  set origin_y [$outline yMin]
  set orient [$inst getOrient]
  set blocked 0
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    if {$orient in {MX R180}} {
      lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2
    }
    if {$orient in {MY R180}} {
      lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2
    }
    set x1 [expr {$origin_x + $x1 - $keepout}]
    set y1 [expr {$origin_y + $y1 - $keepout}]
    set x2 [expr {$origin_x + $x2 + $keepout}]
    set y2 [expr {$origin_y + $y2 + $keepout}]
    for {set i [expr {$x1 / $bin}]} {$i <= $x2 / $bin && !$blocked} {incr i} {
      for {set j [expr {$y1 / $bin}]} {$j <= $y2 / $bin && !$blocked} {incr j} {
        if {![dict exists $metal1 $i,$j]} {
          continue
        }
        foreach other [dict get $metal1 $i,$j] {
          lassign $other ox1 oy1 ox2 oy2
          if {$ox1 < $x2 && $ox2 > $x1 && $oy1 < $y2 && $oy2 > $y1} {
            set blocked 1
            break
          }
        }
      }
    }
    if {$blocked} {
      break
    }
  }
  if {$blocked} {
    odb::dbInst_destroy $inst
    incr dropped
  } else {
    incr kept
  }
}
utl::info FLW 56 "$kept decap cells placed, $dropped taken out beside routed Metal1."

filler_placement $::env(FILL_CELLS)
