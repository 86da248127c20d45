# Scan chain stitching by placement, run after each global placement

set scan_block [ord::get_db_block]
set scan_db [ord::get_db]
set scan_dbu [$scan_block getDbUnitsPerMicron]
set scan_chain_count 16
set ::scan_hop_limit 200.0
set scan_keep_out {^u_tap[./]}

# Placement to order by

# With every pin placed the flow skips its placement without pins, so the
# cells are still unplaced here and we place them ourselves.
set scan_unplaced 0
foreach inst [$scan_block getInsts] {
  if {![$inst isPlaced] && [[$inst getMaster] isCore]} {
    incr scan_unplaced
  }
}
if {$scan_unplaced > 0} {
  set scan_density 0.6
  if {[info exists ::env(PLACE_DENSITY)]} {
    set scan_density $::env(PLACE_DENSITY)
  }
  set scan_pins_placed 1
  foreach bterm [$scan_block getBTerms] {
    if {![lindex [$bterm getFirstPinLocation] 0]} {
      set scan_pins_placed 0
    }
  }
  puts "scan stitch: $scan_unplaced cells unplaced, placing them first"
  if {$scan_pins_placed} {
    global_placement -density $scan_density
  } else {
    global_placement -skip_io -density $scan_density
  }
}

# Clock domains

proc scan_clock_root {net} {
  if {[info exists ::scan_clock_cache($net)]} {
    return $::scan_clock_cache($net)
  }
  set root {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] == "INPUT"} {
      set root [list [$bterm getName] 0]
    }
  }
  if {$root == {}} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set invert 0
      if {[regexp {^sg13g2_s?lgcp_} $master]} {
        set input CLK
      } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
        set input A
      } elseif {[regexp {^sg13g2_inv_} $master]} {
        set input A
        set invert 1
      } else {
        break
      }
      set upstream [[$inst findITerm $input] getNet]
      if {$upstream != "NULL"} {
        set above [scan_clock_root $upstream]
        if {$above != {}} {
          set root [list [lindex $above 0] [expr {[lindex $above 1] ^ $invert}]]
        }
      }
      break
    }
  }
  set ::scan_clock_cache($net) $root
  return $root
}

proc scan_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net == "NULL"} {
    return {}
  }
  set root [scan_clock_root $net]
  if {$root == {}} {
    return {}
  }
  if {[lindex $root 1]} {
    return "[lindex $root 0]/fall"
  }
  return [lindex $root 0]
}

# A synchronizer's first stage takes its D from outside its own me_sync
proc scan_sync_first {inst} {
  if {![regexp {^(.*u_sync_[^./]*)[./]} [$inst getName] -> prefix]} {
    return 0
  }
  set net [[$inst findITerm D] getNet]
  if {$net == "NULL"} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]
        && [string first "${prefix}." [[$iterm getInst] getName]] == 0} {
      return 0
    }
  }
  return 1
}

# A flop behind a clock gate is clocked later than the main tree's leaves. At
# the end of a chain it drives scan_out, which makes it a port register, and
# a capture flop there missed the port skew limit by 0.14 ns.
proc scan_gated {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net != "NULL" && [llength [$net getBTerms]] == 0} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver == {}} {
      return 0
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^sg13g2_s?lgcp_} $master]} {
      return 1
    }
    if {![regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# Scan flops

set scan_insts {}
set ::scan_x {}
set ::scan_y {}
set scan_domains {}
set scan_first_stage {}
set ::scan_no_end {}
set scan_unknown {}
foreach inst [$scan_block getInsts] {
  if {![string match "sg13g2_sdf*" [[$inst getMaster] getName]]} {
    continue
  }
  if {[regexp $scan_keep_out [$inst getName]]} {
    continue
  }
  set domain [scan_domain $inst]
  if {$domain == {}} {
    lappend scan_unknown [$inst getName]
  }
  set box [$inst getBBox]
  lappend scan_insts $inst
  lappend ::scan_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $scan_dbu}]
  lappend ::scan_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $scan_dbu}]
  lappend scan_domains $domain
  lappend scan_first_stage [scan_sync_first $inst]
  lappend ::scan_no_end [expr {[lindex $scan_first_stage end] || [scan_gated $inst]}]
}
if {[llength $scan_unknown] > 0} {
  error "scan stitch: no clock port found for [llength $scan_unknown] flops, such as [lindex $scan_unknown 0]"
}
set scan_total [llength $scan_insts]
if {$scan_total < $scan_chain_count} {
  error "scan stitch: $scan_total scan flops for $scan_chain_count chains"
}

# Flops of a region

# The legalizer keeps every cell out of the regions of other groups. The ring
# region covers the east end of the capture strip of u_cur_bank3, where
# global placement leaves capture flops that detailed placement then moves
# up to 200 um west. Each region member is therefore ordered at the nearest
# free row spot of its own region.
proc scan_free_spans {block region} {
  set dbu [$block getDbUnitsPerMicron]
  set others {}
  foreach other [$block getRegions] {
    if {[$other getName] != [$region getName]} {
      lappend others {*}[$other getBoundaries]
    }
  }
  set spans {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    foreach bound [$region getBoundaries] {
      if {[$box yMin] < [$bound yMin] || [$box yMax] > [$bound yMax]} {
        continue
      }
      set pieces [list [list [expr {max([$box xMin], [$bound xMin])}] [expr {min([$box xMax], [$bound xMax])}]]]
      foreach other $others {
        if {[$other yMin] >= [$box yMax] || [$other yMax] <= [$box yMin]} {
          continue
        }
        set cut {}
        foreach piece $pieces {
          lassign $piece x0 x1
          set west [expr {min($x1, [$other xMin])}]
          set east [expr {max($x0, [$other xMax])}]
          if {$west > $x0} {
            lappend cut [list $x0 $west]
          }
          if {$east < $x1} {
            lappend cut [list $east $x1]
          }
        }
        set pieces $cut
      }
      foreach piece $pieces {
        lassign $piece x0 x1
        lappend spans [list [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}] \
            [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
      }
    }
  }
  return $spans
}

proc scan_legal_spot {spans x y half_width} {
  set best [list $x $y]
  set best_gap Inf
  foreach span $spans {
    lassign $span x0 x1 y0 y1
    if {$x1 - $x0 < 2 * $half_width} {
      continue
    }
    set spot_x [expr {min(max($x, $x0 + $half_width), $x1 - $half_width)}]
    set spot_y [expr {min(max($y, $y0), $y1)}]
    set gap [expr {abs($spot_x - $x) + abs($spot_y - $y)}]
    if {$gap < $best_gap} {
      set best_gap $gap
      set best [list $spot_x [expr {$gap > 0 ? ($y0 + $y1) / 2.0 : $y}]]
    }
  }
  return $best
}

set scan_spans [dict create]
set scan_shifted 0
for {set id 0} {$id < [llength $scan_insts]} {incr id} {
  set inst [lindex $scan_insts $id]
  set group [$inst getGroup]
  if {$group == "NULL" || [$group getRegion] == "NULL"} {
    continue
  }
  set region [$group getRegion]
  if {![dict exists $scan_spans [$region getName]]} {
    dict set scan_spans [$region getName] [scan_free_spans $scan_block $region]
  }
  set half_width [expr {[[$inst getMaster] getWidth] / 2.0 / $scan_dbu}]
  lassign [scan_legal_spot [dict get $scan_spans [$region getName]] \
      [lindex $::scan_x $id] [lindex $::scan_y $id] $half_width] x y
  if {abs($x - [lindex $::scan_x $id]) + abs($y - [lindex $::scan_y $id]) > 1.0} {
    lset ::scan_x $id $x
    lset ::scan_y $id $y
    incr scan_shifted
  }
}
if {$scan_shifted > 0} {
  puts "scan stitch: $scan_shifted flops ordered at the free part of their region"
}

set scan_domain_count [dict create]
foreach domain $scan_domains {
  dict incr scan_domain_count $domain
}
set scan_main_domain [lindex [lsort -stride 2 -index 1 -integer -decreasing $scan_domain_count] 0]
puts "scan stitch: $scan_total flops, domains $scan_domain_count"

# Chains stitched earlier are undone

# Run a second time after the final global placement, this script follows
# each chain from its scan_in port, takes its wiring out and stitches anew,
# because that placement can move a flop by some hundreds of um.
proc scan_next {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {($pin == "SCD" && [string match "sg13g2_sdf*" $master])
        || ($pin == "D" && $master == "sg13g2_dllrq_1")} {
      lappend found $inst
    } elseif {[string match "sg13g2_buf_*" $master]} {
      set output [[$inst findITerm X] getNet]
      if {$output != "NULL"} {
        lappend found {*}[scan_next $output]
      }
    }
  }
  return $found
}

set scan_index [dict create]
for {set id 0} {$id < $scan_total} {incr id} {
  dict set scan_index [[lindex $scan_insts $id] getName] $id
}
set scan_existing {}
set scan_old_lockups {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set bterm [$scan_block findBTerm "scan_in\[$chain\]"]
  if {$bterm == "NULL" || [$bterm getNet] == "NULL"} {
    break
  }
  set net [$bterm getNet]
  set ids {}
  while {1} {
    set next [scan_next $net]
    if {[llength $next] != 1} {
      break
    }
    set inst [lindex $next 0]
    if {[[$inst getMaster] getName] == "sg13g2_dllrq_1"} {
      lappend scan_old_lockups $inst
    } elseif {[dict exists $scan_index [$inst getName]]} {
      lappend ids [dict get $scan_index [$inst getName]]
    } else {
      break
    }
    set net [[$inst findITerm Q] getNet]
    if {$net == "NULL"} {
      break
    }
  }
  if {[llength $ids] == 0} {
    break
  }
  lappend scan_existing $ids
}
set scan_restitch [expr {[llength $scan_existing] == $scan_chain_count}]

# A trace can stop short of a lockup (a flop whose Q feeds two scan inputs
# through buffers), so every lockup of an earlier stitch is found by name.
if {$scan_restitch} {
  foreach inst [$scan_block getInsts] {
    if {[string match "scan_lockup_*" [$inst getName]] && [[$inst getMaster] getName] == "sg13g2_dllrq_1"} {
      lappend scan_old_lockups $inst
    }
  }
  set scan_old_lockups [lsort -unique $scan_old_lockups]
}
if {[llength $scan_existing] > 0 && !$scan_restitch} {
  error "scan stitch: found [llength $scan_existing] stitched chains, expected none or $scan_chain_count"
}

# Chain lengths differ by one flop at most
set scan_lengths {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  lappend scan_lengths [expr {$scan_total / $scan_chain_count + ($chain < $scan_total % $scan_chain_count)}]
}

# Balanced partition

# Recursive cuts across the longer side give compact groups of exact size.
# Each clock domain other than the main one travels as one weighted item, so
# that it lands whole in one chain, behind the main domain's flops.
proc scan_bisect {items sizes} {
  if {[llength $sizes] == 1} {
    set ids {}
    foreach item $items {
      lappend ids {*}[lindex $item 0]
    }
    return [list $ids]
  }
  set half [expr {[llength $sizes] / 2}]
  set low_sizes [lrange $sizes 0 [expr {$half - 1}]]
  set high_sizes [lrange $sizes $half end]
  set low_count [tcl::mathop::+ {*}$low_sizes]
  set xs {}
  set ys {}
  foreach item $items {
    lappend xs [lindex $item 1]
    lappend ys [lindex $item 2]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set low {}
  set high {}
  set filled 0
  foreach item [lsort -real -index $axis $items] {
    set weight [lindex $item 3]
    if {$filled + $weight <= $low_count} {
      lappend low $item
      incr filled $weight
    } else {
      lappend high $item
    }
  }
  if {$filled != $low_count} {
    error "scan stitch: no exact cut for $low_count flops"
  }
  return [concat [scan_bisect $low $low_sizes] [scan_bisect $high $high_sizes]]
}

proc scan_centroids {groups} {
  set centres {}
  foreach group $groups {
    set sum_x 0.0
    set sum_y 0.0
    foreach id $group {
      set sum_x [expr {$sum_x + [lindex $::scan_x $id]}]
      set sum_y [expr {$sum_y + [lindex $::scan_y $id]}]
    }
    set count [expr {max(1, [llength $group])}]
    lappend centres [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  }
  return $centres
}

set scan_items {}
set scan_minor [dict create]
for {set id 0} {$id < $scan_total} {incr id} {
  set domain [lindex $scan_domains $id]
  if {$domain == $scan_main_domain} {
    lappend scan_items [list [list $id] [lindex $::scan_x $id] [lindex $::scan_y $id] 1]
  } else {
    dict lappend scan_minor $domain $id
  }
}
dict for {domain ids} $scan_minor {
  if {[llength $ids] >= [lindex $scan_lengths end]} {
    error "scan stitch: clock domain $domain has more flops than a chain"
  }
  set centre [lindex [scan_centroids [list $ids]] 0]
  lappend scan_items [list $ids {*}$centre [llength $ids]]
}
set scan_groups [scan_bisect $scan_items $scan_lengths]

# Stray pieces

# A cut can leave a group in pieces on two sides of a macro or an empty
# area. Each smaller piece goes to the group nearest to it, and that group
# gives back as many flops from its side nearest to the first group.
proc scan_gap {a b} {
  expr {abs([lindex $::scan_x $a] - [lindex $::scan_x $b]) + abs([lindex $::scan_y $a] - [lindex $::scan_y $b])}
}

proc scan_nearest {id ids} {
  set best Inf
  foreach other $ids {
    set gap [scan_gap $id $other]
    if {$gap < $best} {
      set best $gap
    }
  }
  return $best
}

proc scan_pieces {ids radius} {
  set left $ids
  set pieces {}
  while {[llength $left] > 0} {
    set piece [list [lindex $left 0]]
    set left [lrange $left 1 end]
    for {set k 0} {$k < [llength $piece]} {incr k} {
      set id [lindex $piece $k]
      set keep {}
      foreach other $left {
        if {[scan_gap $id $other] <= $radius} {
          lappend piece $other
        } else {
          lappend keep $other
        }
      }
      set left $keep
    }
    lappend pieces $piece
  }
  return [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $pieces]
}

proc scan_remove {ids gone} {
  set kept {}
  foreach id $ids {
    if {[lsearch -exact -integer $gone $id] < 0} {
      lappend kept $id
    }
  }
  return $kept
}

set scan_radius [expr {0.75 * $::scan_hop_limit}]
set scan_moves 0
for {set pass 0} {$pass < 6} {incr pass} {
  set moved 0
  for {set g 0} {$g < $scan_chain_count} {incr g} {
    set pieces [scan_pieces [lindex $scan_groups $g] $scan_radius]
    foreach stray [lrange $pieces 1 end] {
      if {[llength [lsearch -all -not -exact [lmap id $stray {lindex $scan_domains $id}] $scan_main_domain]] > 0} {
        continue
      }
      set best_group -1
      set best_gap Inf
      for {set h 0} {$h < $scan_chain_count} {incr h} {
        if {$h == $g} {
          continue
        }
        foreach id $stray {
          set gap [scan_nearest $id [lindex $scan_groups $h]]
          if {$gap < $best_gap} {
            set best_gap $gap
            set best_group $h
          }
        }
      }
      set main [scan_remove [lindex $scan_groups $g] $stray]
      set offers {}
      foreach id [lindex $scan_groups $best_group] {
        if {[lindex $scan_domains $id] == $scan_main_domain} {
          lappend offers [list $id [scan_nearest $id $main]]
        }
      }
      set back {}
      foreach offer [lrange [lsort -real -index 1 $offers] 0 [expr {[llength $stray] - 1}]] {
        lappend back [lindex $offer 0]
      }
      lset scan_groups $g [concat $main $back]
      lset scan_groups $best_group [concat [scan_remove [lindex $scan_groups $best_group] $back] $stray]
      incr moved
    }
  }
  incr scan_moves $moved
  if {$moved == 0} {
    break
  }
}
if {$scan_moves > 0} {
  puts "scan stitch: $scan_moves stray pieces moved to a nearer chain"
}

# Lone flops

# A flop at the edge of a cut can sit well away from the rest of its group
# and next to another, which left a hop of 204 um after the final placement.
# Such a flop changes group, and that group gives back its flop nearest to
# the first one's group.
set scan_lone_radius [expr {0.3 * $::scan_hop_limit}]
set scan_lone_moves 0
for {set pass 0} {$pass < 4} {incr pass} {
  set moved 0
  for {set g 0} {$g < $scan_chain_count} {incr g} {
    foreach id [lindex $scan_groups $g] {
      if {[lindex $scan_domains $id] != $scan_main_domain} {
        continue
      }
      set rest [scan_remove [lindex $scan_groups $g] [list $id]]
      set own [scan_nearest $id $rest]
      if {$own <= $scan_lone_radius} {
        continue
      }
      set best_group -1
      set best_gap Inf
      for {set h 0} {$h < $scan_chain_count} {incr h} {
        if {$h == $g} {
          continue
        }
        set gap [scan_nearest $id [lindex $scan_groups $h]]
        if {$gap < $best_gap} {
          set best_gap $gap
          set best_group $h
        }
      }
      if {$best_group < 0 || $best_gap >= 0.5 * $own} {
        continue
      }
      set back -1
      set back_gap Inf
      foreach other [lindex $scan_groups $best_group] {
        if {[lindex $scan_domains $other] != $scan_main_domain} {
          continue
        }
        set gap [scan_nearest $other $rest]
        if {$gap < $back_gap} {
          set back_gap $gap
          set back $other
        }
      }
      if {$back < 0 || $back_gap > $scan_lone_radius} {
        continue
      }
      lset scan_groups $g [concat $rest [list $back]]
      lset scan_groups $best_group [concat [scan_remove [lindex $scan_groups $best_group] [list $back]] [list $id]]
      incr moved
    }
  }
  incr scan_lone_moves $moved
  if {$moved == 0} {
    break
  }
}
if {$scan_lone_moves > 0} {
  puts "scan stitch: $scan_lone_moves lone flops moved to a nearer chain"
}

# Ports, the chain nearest each pin pair taking it

proc scan_port_location {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm == "NULL"} {
    error "scan stitch: no port $name"
  }
  set location [$bterm getFirstPinLocation]
  if {[lindex $location 0]} {
    set dbu [$block getDbUnitsPerMicron]
    return [list [expr {[lindex $location 1] / double($dbu)}] [expr {[lindex $location 2] / double($dbu)}]]
  }
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  return [list [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}] [expr {[$core yMin] / double($dbu)}]]
}

set scan_ports {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set in_location [scan_port_location $scan_block "scan_in\[$chain\]"]
  set out_location [scan_port_location $scan_block "scan_out\[$chain\]"]
  lappend scan_ports [list $chain [lindex $in_location 0] $in_location $out_location]
}
set scan_group_order {}
set group 0
foreach centre [scan_centroids $scan_groups] {
  lappend scan_group_order [list $group [lindex $centre 0]]
  incr group
}
set scan_group_order [lsort -real -index 1 $scan_group_order]
set scan_ports [lsort -real -index 1 $scan_ports]

# Ordering: nearest neighbour, then 2-opt on near neighbours

# Hops near the limit cost extra, so that 2-opt trades length for shorter
# longest hops; the final placement still moves flops by some tens of um.
# A leg to a port is no hop and costs its length only. With the penalty on
# both port legs, a chain in band N had to start and end next to each other
# on its south side, and in a group that runs around an area without flops
# the way back jumped 360 um across that area.
proc scan_distance {xs ys a b} {
  set length [expr {abs([lindex $xs $a] - [lindex $xs $b]) + abs([lindex $ys $a] - [lindex $ys $b])}]
  if {($a == $::scan_end_node && [lindex $::scan_node_no_end $b])
      || ($b == $::scan_end_node && [lindex $::scan_node_no_end $a])
      || ($a == $::scan_start_node && [lindex $::scan_node_no_end $b])
      || ($b == $::scan_start_node && [lindex $::scan_node_no_end $a])} {
    return [expr {$length + 1.0e6}]
  }
  if {$a in $::scan_free_ends || $b in $::scan_free_ends} {
    return $length
  }
  expr {$length + 20.0 * max(0.0, $length - 0.6 * $::scan_hop_limit)}
}

# Orders ids on an open path from start to end; both ends stay put. The
# start is a port or a point of the segment before, and the end a port
# unless end_is_flop.
proc scan_order_path {ids start end {end_is_flop 0} {start_is_port 0}} {
  set count [llength $ids]
  if {$count < 2} {
    return $ids
  }
  set ::scan_free_ends 0
  if {!$end_is_flop} {
    lappend ::scan_free_ends [expr {$count + 1}]
  }
  set xs [list [lindex $start 0]]
  set ys [list [lindex $start 1]]
  foreach id $ids {
    lappend xs [lindex $::scan_x $id]
    lappend ys [lindex $::scan_y $id]
  }
  lappend xs [lindex $end 0]
  lappend ys [lindex $end 1]
  set last [expr {$count + 1}]

  # The flop next to the end drives a port or a lockup, so a first stage or
  # a gated flop may not stand there. The first flop after scan_in is a port
  # register as well.
  set ::scan_end_node $last
  set ::scan_start_node [expr {$start_is_port ? 0 : -1}]
  set ::scan_node_no_end {0}
  set eligible 0
  foreach id $ids {
    lappend ::scan_node_no_end [lindex $::scan_no_end $id]
    incr eligible [expr {![lindex $::scan_no_end $id]}]
  }
  lappend ::scan_node_no_end 0
  if {$eligible == 0} {
    set ::scan_node_no_end [lrepeat [expr {$count + 2}] 0]
  }

  set left {}
  for {set node 1} {$node <= $count} {incr node} {
    lappend left $node
  }
  set path {0}
  set current 0
  while {[llength $left] > 0} {
    set best_index 0
    set best_distance Inf
    set index 0
    foreach node $left {
      set distance [scan_distance $xs $ys $current $node]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best_index $index
      }
      incr index
    }
    set current [lindex $left $best_index]
    lappend path $current
    set left [lreplace $left $best_index $best_index]
  }
  lappend path $last

  for {set node 0} {$node <= $count} {incr node} {
    set near {}
    for {set other 1} {$other <= $count} {incr other} {
      if {$other != $node} {
        lappend near [list $other [scan_distance $xs $ys $node $other]]
      }
    }
    set neighbours($node) {}
    foreach pair [lrange [lsort -real -index 1 $near] 0 9] {
      lappend neighbours($node) [lindex $pair 0]
    }
  }

  for {set pass 0} {$pass < 60} {incr pass} {
    set index 0
    foreach node $path {
      set position($node) $index
      incr index
    }
    set improved 0
    for {set i 0} {$i < $last} {incr i} {
      set node [lindex $path $i]
      foreach other $neighbours($node) {
        set j $position($other)
        set p [expr {min($i, $j)}]
        set q [expr {max($i, $j)}]
        if {$q - $p < 2} {
          continue
        }
        set a [lindex $path $p]
        set b [lindex $path [expr {$p + 1}]]
        set c [lindex $path $q]
        set d [lindex $path [expr {$q + 1}]]
        set gain [expr {[scan_distance $xs $ys $a $b] + [scan_distance $xs $ys $c $d]
                        - [scan_distance $xs $ys $a $c] - [scan_distance $xs $ys $b $d]}]
        if {$gain > 1e-6} {
          set segment [lreverse [lrange $path [expr {$p + 1}] $q]]
          set path [lreplace $path [expr {$p + 1}] $q {*}$segment]
          for {set k [expr {$p + 1}]} {$k <= $q} {incr k} {
            set position([lindex $path $k]) $k
          }
          set improved 1
          break
        }
      }
    }
    if {!$improved} {
      break
    }
  }

  # Long hops left: try every 2-opt partner and every new place for a
  # stranded flop on either end of such a hop
  set long [expr {0.6 * $::scan_hop_limit}]
  for {set pass 0} {$pass < 200} {incr pass} {
    set best_gain 1e-6
    set best_move {}
    for {set i 0} {$i < $last} {incr i} {
      set a [lindex $path $i]
      set b [lindex $path [expr {$i + 1}]]
      if {$a in $::scan_free_ends || $b in $::scan_free_ends} {
        continue
      }
      if {abs([lindex $xs $a] - [lindex $xs $b]) + abs([lindex $ys $a] - [lindex $ys $b]) <= $long} {
        continue
      }
      for {set j 0} {$j < $last} {incr j} {
        if {abs($j - $i) < 2} {
          continue
        }
        set p [expr {min($i, $j)}]
        set q [expr {max($i, $j)}]
        set c [lindex $path $p]
        set d [lindex $path [expr {$p + 1}]]
        set e [lindex $path $q]
        set f [lindex $path [expr {$q + 1}]]
        set gain [expr {[scan_distance $xs $ys $c $d] + [scan_distance $xs $ys $e $f]
                        - [scan_distance $xs $ys $c $e] - [scan_distance $xs $ys $d $f]}]
        if {$gain > $best_gain} {
          set best_gain $gain
          set best_move [list reverse [expr {$p + 1}] $q]
        }
      }
      foreach k [list $i [expr {$i + 1}]] {
        if {$k == 0 || $k == $last} {
          continue
        }
        set v [lindex $path $k]
        set before [lindex $path [expr {$k - 1}]]
        set after [lindex $path [expr {$k + 1}]]
        set saved [expr {[scan_distance $xs $ys $before $v] + [scan_distance $xs $ys $v $after]
                         - [scan_distance $xs $ys $before $after]}]
        for {set j 0} {$j < $last} {incr j} {
          if {$j == $k || $j == $k - 1} {
            continue
          }
          set c [lindex $path $j]
          set d [lindex $path [expr {$j + 1}]]
          set gain [expr {$saved - [scan_distance $xs $ys $c $v] - [scan_distance $xs $ys $v $d]
                          + [scan_distance $xs $ys $c $d]}]
          if {$gain > $best_gain} {
            set best_gain $gain
            set best_move [list move $k $j]
          }
        }
      }

      # A run of flops stranded beyond a hop near the limit moves whole, in
      # either direction. Around an area without flops, neither a reversal
      # nor a single flop could take the last such hop below the limit.
      if {abs([lindex $xs $a] - [lindex $xs $b]) + abs([lindex $ys $a] - [lindex $ys $b]) <= 0.8 * $::scan_hop_limit} {
        continue
      }
      foreach side {after before} {
        for {set size 2} {$size <= 200} {incr size} {
          if {$side eq "after"} {
            set first_index [expr {$i + 1}]
            set last_index [expr {$i + $size}]
          } else {
            set first_index [expr {$i - $size + 1}]
            set last_index $i
          }
          if {$first_index < 1 || $last_index > $last - 1} {
            break
          }
          set first [lindex $path $first_index]
          set final [lindex $path $last_index]
          set before [lindex $path [expr {$first_index - 1}]]
          set after [lindex $path [expr {$last_index + 1}]]
          set saved [expr {[scan_distance $xs $ys $before $first] + [scan_distance $xs $ys $final $after]
                           - [scan_distance $xs $ys $before $after]}]
          for {set j 0} {$j < $last} {incr j} {
            if {$j >= $first_index - 1 && $j <= $last_index} {
              continue
            }
            set c [lindex $path $j]
            set d [lindex $path [expr {$j + 1}]]
            set kept [expr {$saved + [scan_distance $xs $ys $c $d]}]
            set forward [expr {$kept - [scan_distance $xs $ys $c $first] - [scan_distance $xs $ys $final $d]}]
            set backward [expr {$kept - [scan_distance $xs $ys $c $final] - [scan_distance $xs $ys $first $d]}]
            if {$forward > $best_gain} {
              set best_gain $forward
              set best_move [list segment $first_index $last_index $c 0]
            }
            if {$backward > $best_gain} {
              set best_gain $backward
              set best_move [list segment $first_index $last_index $c 1]
            }
          }
        }
      }
    }
    if {$best_move == {}} {
      break
    }
    lassign $best_move kind from to
    if {$kind == "reverse"} {
      set path [lreplace $path $from $to {*}[lreverse [lrange $path $from $to]]]
    } elseif {$kind == "segment"} {
      set segment [lrange $path $from $to]
      if {[lindex $best_move 4]} {
        set segment [lreverse $segment]
      }
      set path [lreplace $path $from $to]
      set at [lsearch -exact $path [lindex $best_move 3]]
      set path [linsert $path [expr {$at + 1}] {*}$segment]
    } else {
      set v [lindex $path $from]
      set path [lreplace $path $from $from]
      if {$to > $from} {
        incr to -1
      }
      set path [linsert $path [expr {$to + 1}] $v]
    }
  }

  set ordered {}
  foreach node [lrange $path 1 end-1] {
    lappend ordered [lindex $ids [expr {$node - 1}]]
  }
  return $ordered
}

# A first stage may not feed a port or a lockup latch, whose inputs have no
# scan mux: reverse the tail so that another flop ends the segment.
proc scan_fix_end {ids first_stage} {
  set last [expr {[llength $ids] - 1}]
  if {![lindex $first_stage [lindex $ids $last]]} {
    return $ids
  }
  for {set k [expr {$last - 1}]} {$k >= 0} {incr k -1} {
    if {![lindex $first_stage [lindex $ids $k]]} {
      return [concat [lrange $ids 0 [expr {$k - 1}]] [lreverse [lrange $ids $k end]]]
    }
  }
  error "scan stitch: a chain segment holds only synchronizer first stages"
}

set scan_chains {}
foreach group_entry $scan_group_order port_entry $scan_ports {
  set group [lindex $scan_groups [lindex $group_entry 0]]
  set chain [lindex $port_entry 0]

  set segments [dict create $scan_main_domain {}]
  foreach id $group {
    dict lappend segments [lindex $scan_domains $id] $id
  }

  set end [lindex $port_entry 3]
  set end_is_flop 0
  set domains [dict keys $segments]
  set ordered_segments {}
  for {set k [expr {[llength $domains] - 1}]} {$k >= 0} {incr k -1} {
    set domain [lindex $domains $k]
    set ids [dict get $segments $domain]
    if {[llength $ids] == 0} {
      continue
    }
    if {$k == 0} {
      set start [lindex $port_entry 2]
    } else {
      set start [lindex [scan_centroids [list [dict get $segments [lindex $domains [expr {$k - 1}]]]]] 0]
    }
    set ids [scan_fix_end [scan_order_path $ids $start $end $end_is_flop [expr {$k == 0}]] $scan_first_stage]
    set ordered_segments [linsert $ordered_segments 0 [list $domain $ids]]
    set first [lindex $ids 0]
    set end [list [lindex $::scan_x $first] [lindex $::scan_y $first]]
    set end_is_flop 1
  }
  lappend scan_chains [list $chain $ordered_segments]
}
set scan_chains [lsort -integer -index 0 $scan_chains]

# Stitching

proc scan_output_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

proc scan_place_between {inst from to} {
  set a [$from getBBox]
  set b [$to getBBox]
  set x [expr {([$a xMin] + [$b xMin]) / 2}]
  set y [expr {([$a yMin] + [$b yMin]) / 2}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Buffers and inverters that drive a net, back to the first other cell,
# which is taken too if it is a tie
proc scan_path_cells {net} {
  set names {}
  while {$net != "NULL"} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver == {}} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match "sg13g2_tie*" $master]} {
      lappend names [$driver getName]
      break
    }
    if {![regexp {^sg13g2_(buf|inv)_} $master]} {
      break
    }
    lappend names [$driver getName]
    set net [[$driver findITerm A] getNet]
  }
  return $names
}

set scan_old_cells {}
if {$scan_restitch} {
  foreach inst $scan_insts {
    set scan_input [$inst findITerm SCD]
    lappend scan_old_cells {*}[scan_path_cells [$scan_input getNet]]
    $scan_input disconnect
  }
  foreach latch $scan_old_lockups {
    lappend scan_old_cells {*}[scan_path_cells [[$latch findITerm D] getNet]]
    set tie_net [[$latch findITerm RESET_B] getNet]
    set q_net [[$latch findITerm Q] getNet]
    odb::dbInst_destroy $latch
    if {$tie_net != "NULL"} {
      foreach iterm [$tie_net getITerms] {
        if {[string match "sg13g2_tiehi*" [[[$iterm getInst] getMaster] getName]]} {
          odb::dbInst_destroy [$iterm getInst]
        }
      }
      odb::dbNet_destroy $tie_net
    }
    if {$q_net != "NULL"} {
      odb::dbNet_destroy $q_net
    }
  }
  for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set scan_out [$scan_block findBTerm "scan_out\[$chain\]"]
    set out_net [$scan_out getNet]
    set driven_by_buffer 0
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal] && [string match "sg13g2_buf_*" [[[$iterm getInst] getMaster] getName]]} {
        set driven_by_buffer 1
      }
    }
    if {!$driven_by_buffer} {
      $scan_out disconnect
      $scan_out connect [odb::dbNet_create $scan_block "scan_out_${chain}_open"]
    }
  }
  puts "scan stitch: [llength $scan_old_lockups] lockups and the wiring of $scan_chain_count chains undone"
}

set scan_latch_master [$scan_db findMaster sg13g2_dllrq_1]
set scan_tie_master [$scan_db findMaster sg13g2_tiehi]
set scan_report {}
set scan_json_chains {}

foreach entry $scan_chains {
  set chain [lindex $entry 0]
  set scan_in [$scan_block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $scan_block "scan_in_${chain}_net"]
    $scan_in connect $net
  }

  # The scan_in port buffer drives the new head
  set port_loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend port_loads $iterm
    }
  }
  if {[llength $port_loads] == 1} {
    set port_load [lindex $port_loads 0]
    if {[string match "sg13g2_buf_*" [[[$port_load getInst] getMaster] getName]]
        && [[$port_load getMTerm] getName] == "A"} {
      set port_output [[[$port_load getInst] findITerm X] getNet]
      if {$port_output != "NULL"} {
        set net $port_output
      }
    }
  }

  set previous {}
  set elements {}
  set hops {}
  set lockups 0
  set flops 0
  foreach segment [lindex $entry 1] {
    set domain [lindex $segment 0]
    set ids [lindex $segment 1]

    if {$previous != {}} {
      set first [lindex $scan_insts [lindex $ids 0]]
      set name "scan_lockup_$chain\_$lockups"
      set latch [odb::dbInst_create $scan_block $scan_latch_master $name]
      set tie [odb::dbInst_create $scan_block $scan_tie_master "${name}_tie"]
      set tie_net [odb::dbNet_create $scan_block "${name}_reset_b"]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
      [$latch findITerm D] connect $net
      scan_place_between $latch $previous $first
      scan_place_between $tie $previous $first
      set net [scan_output_net $scan_block $latch Q]
      lappend elements [list $name lockup [scan_domain $previous]]
      incr lockups
    }

    foreach id $ids {
      set inst [lindex $scan_insts $id]
      [$inst findITerm SCD] connect $net
      if {$previous != {}} {
        lappend hops [expr {abs([lindex $::scan_x $id] - [lindex $::scan_x $previous_id])
                            + abs([lindex $::scan_y $id] - [lindex $::scan_y $previous_id])}]
      }
      set net [scan_output_net $scan_block $inst Q]
      set previous $inst
      set previous_id $id
      lappend elements [list [$inst getName] flop $domain]
      incr flops
    }
  }

  set scan_out [$scan_block findBTerm "scan_out\[$chain\]"]
  set out_net [$scan_out getNet]
  set driver {}
  if {$out_net != "NULL"} {
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
  }
  if {$driver != {} && [string match "sg13g2_buf_*" [[[$driver getInst] getMaster] getName]]} {
    set buffer_input [[$driver getInst] findITerm A]
    lappend scan_old_cells {*}[scan_path_cells [$buffer_input getNet]]
    $buffer_input disconnect
    $buffer_input connect $net
  } elseif {$driver == {} || [string match "sg13g2_tie*" [[[$driver getInst] getMaster] getName]]} {
    if {$out_net != "NULL"} {
      if {$driver != {}} {
        lappend scan_old_cells [[$driver getInst] getName]
      }
      $scan_out disconnect
      if {[llength [$out_net getITerms]] == 0} {
        odb::dbNet_destroy $out_net
      }
    }
    $scan_out connect $net
  } else {
    error "scan stitch: scan_out\[$chain\] is driven by [[$driver getInst] getName], not by a tie"
  }

  set longest [expr {[llength $hops] ? [tcl::mathfunc::max {*}$hops] : 0.0}]
  lappend scan_report [format "  %2d  %5d flops  %d lockup  longest hop %7.1f um" $chain $flops $lockups $longest]
  if {$longest > $::scan_hop_limit} {
    puts "scan stitch: chain $chain has a hop of [format %.1f $longest] um, over $::scan_hop_limit"
  }
  lappend scan_json_chains [list $chain $flops $elements]
}

# Old wiring left without loads

# Port buffering puts a buffer on each scan port, and the repairs during
# global placement put buffers and inverter pairs on some scan paths. Those
# that now drive nothing are removed with their nets, toward the source until
# a cell still has a load. Ties of the scan outputs go the same way.
proc scan_unloaded {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net == "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      return 0
    }
    foreach other [$net getITerms] {
      if {![$other isOutputSignal]} {
        return 0
      }
    }
  }
  return 1
}

set scan_left [lsort -unique $scan_old_cells]
set scan_removed 0
while {1} {
  set kept {}
  foreach name $scan_left {
    set inst [$scan_block findInst $name]
    if {$inst == "NULL"} {
      continue
    }
    if {![scan_unloaded $inst]} {
      lappend kept $name
      continue
    }
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net != "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        lappend nets $net
      }
    }
    odb::dbInst_destroy $inst
    foreach net [lsort -unique $nets] {
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
    incr scan_removed
  }
  if {[llength $kept] == [llength $scan_left]} {
    break
  }
  set scan_left $kept
}
if {$scan_removed > 0} {
  puts "scan stitch: $scan_removed buffers, inverters and ties of the old wiring removed"
}

# Chain description for the hand-off

proc scan_json_string {text} {
  return "\"[string map {\\ {} \" \\\"} $text]\""
}

set scan_lines {}
foreach chain_entry $scan_json_chains {
  lassign $chain_entry chain flops elements
  set items {}
  foreach element $elements {
    lassign $element name kind domain
    lappend items "      {\"name\": [scan_json_string $name], \"kind\": \"$kind\", \"clock\": [scan_json_string $domain]}"
  }
  lappend scan_lines "    {\"scan_in\": \"scan_in\[$chain\]\", \"scan_out\": \"scan_out\[$chain\]\", \"length\": $flops,\n     \"elements\": \[\n[join $items ",\n"]\n    \]}"
}
set scan_file scan_chains.json
if {[info exists ::env(RESULTS_DIR)]} {
  set scan_file [file join $::env(RESULTS_DIR) scan_chains.json]
}
set channel [open $scan_file w]
puts $channel "{\n  \"design\": \"[$scan_block getName]\",\n  \"scan_enable\": \"scan_en\",\n  \"chains\": \[\n[join $scan_lines ",\n"]\n  \]\n}"
close $channel

puts "scan stitch: $scan_chain_count chains written to $scan_file"
foreach line $scan_report {
  puts $line
}
