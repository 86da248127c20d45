# SRAM rows and the pass-through regions

source [file join [file dirname [info script]] floorplan_plan.tcl]

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set core_width [expr {$core_x1 - $core_x0}]

# macros by bank name
set macros [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {![regexp {(u_(?:ref|cur|vec)_bank\d+|u_hist_bank)[./]} [$inst getName] -> bank]} {
    utl::error FLW 1 "Macro [$inst getName] belongs to no known bank."
  }
  dict set macros $bank $inst
}
foreach bank [concat [lsort [dict keys $macros u_ref_bank*]] [lsort [dict keys $macros u_cur_bank*]] \
    [lsort [dict keys $macros u_vec_bank*]] [dict keys $macros u_hist_bank]] {
  lappend bank_order $bank
}
if {[llength $bank_order] != 15} {
  utl::error FLW 2 "Expected 15 SRAM banks, found [llength $bank_order]."
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[$inst getBlock] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

lassign [macro_size [dict get $macros u_ref_bank0]] wide_width macro_height
lassign [macro_size [dict get $macros u_vec_bank0]] narrow_width -

# Rows from north to south. Row 1 and row 3 keep the LEF orientation, whose
# pins are on the south edge; rows 2 and 4 are mirrored so that their pins
# face north. Every pin edge thus faces a logic band.
set band_height [expr {($core_y1 - $core_y0 - 4 * $macro_height - $row_gap) / 2.0}]
set row4_y $core_y0
set row3_y [expr {$row4_y + $macro_height + $band_height}]
set row2_y [expr {$row3_y + $macro_height + $row_gap}]
set row1_y [expr {$core_y1 - $macro_height}]

# The middle column of rows 2 and 3 splits the free width evenly, so the two
# channels have the same width and sit near one and two thirds of the core.
set vector_pair_x [expr {$core_x1 - 2 * $narrow_width - $macro_gap}]
set middle_x [expr {$core_x0 + ($vector_pair_x - $core_x0) / 2.0}]
set west_channel [list [expr {$core_x0 + $wide_width}] $middle_x]
set east_channel [list [expr {$middle_x + $wide_width}] $vector_pair_x]
foreach channel [list $west_channel $east_channel] {
  set usable [expr {[lindex $channel 1] - [lindex $channel 0] - 2 * $side_halo}]
  if {$usable < $min_channel_width} {
    utl::error FLW 3 "Channel $channel leaves only $usable um of rows."
  }
}

set placement {}
foreach {bank x y orient} [list \
    u_ref_bank0 $core_x0 $row1_y R0 \
    u_ref_bank1 $middle_x $row1_y R0 \
    u_ref_bank2 [expr {$core_x1 - $wide_width}] $row1_y R0 \
    u_ref_bank3 $core_x0 $row2_y MX \
    u_ref_bank4 $middle_x $row2_y MX \
    u_ref_bank5 [expr {$core_x1 - $wide_width}] $row2_y MX \
    u_cur_bank0 $core_x0 $row3_y R0 \
    u_cur_bank1 $middle_x $row3_y R0 \
    u_vec_bank0 $vector_pair_x $row3_y R0 \
    u_vec_bank1 [expr {$core_x1 - $narrow_width}] $row3_y R0 \
    u_cur_bank2 $core_x0 $row4_y MX \
    u_cur_bank3 [expr {$core_x0 + $wide_width + $macro_gap}] $row4_y MX \
    u_vec_bank2 [expr {$core_x1 - 3 * $narrow_width - 2 * $macro_gap}] $row4_y MX \
    u_vec_bank3 $vector_pair_x $row4_y MX \
    u_hist_bank [expr {$core_x1 - $narrow_width}] $row4_y MX] {
  lappend placement $bank [snap_to_grid $x] [snap_to_grid $y] $orient
}

foreach {bank x y orient} $placement {
  set inst [dict get $macros $bank]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# Capture registers and clock gates at the SRAM pins. The read path leaves
# under 1 ns after the access at the slow corner, and the placer pulled the
# capture flops up to 2 mm toward their loads, so each SRAM keeps the flops
# that its A_DOUT pins drive, its macro clock gate and its capture clock gate
# in a strip of rows along its pin edge.
set capture_depth [expr {$pin_halo + 30.0}]
foreach bank $bank_order {
  set macro [dict get $macros $bank]
  set flops {}
  set gates {}
  foreach iterm [$macro getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {$inst eq $macro} {
        continue
      }
      if {[string match A_DOUT* $pin]} {
        lappend flops $inst
      } elseif {$pin eq "A_CLK" && [$other isOutputSignal]} {
        lappend gates $inst
      }
    }
  }
  foreach inst [lsort -unique $flops] {
    foreach driver [[[$inst findITerm CLK] getNet] getITerms] {
      if {[$driver isOutputSignal]} {
        lappend gates [$driver getInst]
      }
    }
  }
  set members [concat [lsort -unique $flops] [lsort -unique $gates]]

  set box [$macro getBBox]
  set x0 [$box xMin]
  set x1 [$box xMax]
  if {[dict get {R0 1 MX 0} [$macro getOrient]]} {
    set y0 [expr {[$box yMin] - round($capture_depth * $dbu)}]
    set y1 [$box yMin]
  } else {
    set y0 [$box yMax]
    set y1 [expr {[$box yMax] + round($capture_depth * $dbu)}]
  }
  set region [odb::dbRegion_create $block capture_$bank]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region capture_$bank]
  foreach inst $members {
    $group addInst $inst
  }
  utl::info FLW 7 "Region capture_$bank holds [llength $members] cells."
}

# Pass-through stages. Stage 1 sits in the west channel and stage 2 in the
# east one, beside rows 2 and 3, so the three spans of the bus over the
# macros are about equal. Each stage keeps to a strip along the outer side
# of its channel, where the bus comes down from Metal5 at the height of its
# pins. Spread over the whole channel, the flops gathered at its north
# mouth, and the bus crowded Metal2 and Metal3 there.
set span_y0 [expr {$row3_y - $pin_halo}]
set span_y1 [expr {$row2_y + $macro_height + $pin_halo}]
set strip_width 60.0
set west_strip [list [expr {[lindex $west_channel 0] + $side_halo}] \
    [expr {[lindex $west_channel 0] + $side_halo + $strip_width}]]
set east_strip [list [expr {[lindex $east_channel 1] - $side_halo - $strip_width}] \
    [expr {[lindex $east_channel 1] - $side_halo}]]
foreach {stage strip} [list stage1_q $west_strip stage2_q $east_strip] {
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match "*${stage}*" [$inst getName]] && [[$inst getMaster] isSequential]} {
      lappend flops $inst
    }
  }
  if {[llength $flops] == 0} {
    utl::warn FLW 4 "No $stage flops found for the pass-through region."
    continue
  }
  set region [odb::dbRegion_create $block pass_$stage]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region \
      [expr {round([lindex $strip 0] * $dbu)}] [expr {round($span_y0 * $dbu)}] \
      [expr {round([lindex $strip 1] * $dbu)}] [expr {round($span_y1 * $dbu)}]
  set group [odb::dbGroup_create $region pass_$stage]
  foreach inst $flops {
    $group addInst $inst
  }
  utl::info FLW 5 "Region pass_$stage holds [llength $flops] flops."
}

# Settings ring. Its ring_clk flops stay together in band S above the
# middle of the south edge, next to the ring pins, so that the one scan chain
# that carries them has short hops and the ring's own wires stay short.
set ring_flops {}
set ring_net [[$block findBTerm ring_clk] getNet]
foreach iterm [$ring_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isSequential]} {
    lappend ring_flops $inst
  }
}
if {[llength $ring_flops] == 0} {
  utl::error FLW 8 "No flops on ring_clk found for the ring region."
}
set ring_width 400.0
set ring_height 120.0
set ring_x0 [expr {$core_x0 + ($core_width - $ring_width) / 2.0}]
# It starts above the capture strips of row 4. Where it overlapped the strip
# of u_cur_bank3, the legalizer kept that strip's flops out of the shared
# part and piled them up to 205 um west, which broke the scan hop limit.
set ring_y0 [expr {$row4_y + $macro_height + $capture_depth + $pin_halo}]
set region [odb::dbRegion_create $block ring_domain]
$region setRegionType INCLUSIVE
odb::dbBox_create $region \
    [expr {round($ring_x0 * $dbu)}] [expr {round($ring_y0 * $dbu)}] \
    [expr {round(($ring_x0 + $ring_width) * $dbu)}] [expr {round(($ring_y0 + $ring_height) * $dbu)}]
set group [odb::dbGroup_create $region ring_domain]
foreach inst $ring_flops {
  $group addInst $inst
}
utl::info FLW 9 "Region ring_domain holds [llength $ring_flops] flops."

utl::info FLW 6 [format "Bands %.2f um high, channels %.2f-%.2f and %.2f-%.2f um." $band_height \
    {*}$west_channel {*}$east_channel]
