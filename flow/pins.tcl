# Signal pins by side, from the data flow

source [file join [file dirname [info script]] floorplan_plan.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# From release 1.1 every signal pin keeps its release 1.0 place, so that a
# chip laid out around 1.0 takes a later revision unchanged. The rules below
# made those places, and serve a new outline when PIN_FRAME is not set.
if {[info exists ::env(PIN_FRAME)] && $::env(PIN_FRAME) ne ""} {
  source $::env(PIN_FRAME)
  set placed 0
  foreach pin $pin_frame {
    lassign $pin name layer x y width height
    if {[llength [get_ports -quiet $name]] != 1} {
      utl::error FLW 23 "Pin $name of the pin frame is no port of the block."
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
    incr placed
  }
  set signal_ports [llength [get_ports -quiet *]]
  foreach supply {VDD VSS} {
    incr signal_ports -[llength [get_ports -quiet $supply]]
  }
  if {$placed != $signal_ports} {
    utl::error FLW 24 "The pin frame places $placed pins, and the block has $signal_ports signal ports."
  }
  utl::info FLW 25 "$placed signal pins placed from the pin frame [file tail $::env(PIN_FRAME)]."
  return
}

proc bank_box {block pattern} {
  set box {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![regexp $pattern [$inst getName]]} {
      continue
    }
    set bbox [$inst getBBox]
    if {$box eq ""} {
      set box [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
    } else {
      lassign $box x0 y0 x1 y1
      set box [list [expr {min($x0, [$bbox xMin])}] [expr {min($y0, [$bbox yMin])}] \
          [expr {max($x1, [$bbox xMax])}] [expr {max($y1, [$bbox yMax])}]]
    }
  }
  if {$box eq ""} {
    utl::error FLW 20 "No SRAM matches $pattern."
  }
  return $box
}

proc microns {dbu args} {
  set result {}
  foreach value $args {
    lappend result [format %.3f [expr {$value / double($dbu)}]]
  }
  return $result
}

# rows and bands from the placed SRAMs
set row1 [bank_box $block {u_ref_bank[0-2][./]}]
set row2 [bank_box $block {u_ref_bank[3-5][./]}]
set row3 [bank_box $block {u_(cur|vec)_bank[01][./]}]
set row4 [bank_box $block {u_(cur_bank[23]|vec_bank[23]|hist_bank)[./]}]
set pin_margin [expr {round($pin_halo * $dbu)}]
lassign [microns $dbu [expr {[lindex $row2 3] + $pin_margin}] [expr {[lindex $row1 1] - $pin_margin}]] \
    band_north_y0 band_north_y1
lassign [microns $dbu [expr {[lindex $row4 3] + $pin_margin}] [expr {[lindex $row3 1] - $pin_margin}]] \
    band_south_y0 band_south_y1

# The south pins use the opening in row 4 between the current and vector
# banks, which starts near the middle of the edge.
lassign [bank_box $block {u_cur_bank3[./]}] - - opening_x0 -
lassign [bank_box $block {u_vec_bank2[./]}] opening_x1 - - -
set side_margin [expr {round(2 * $side_halo * $dbu)}]
lassign [microns $dbu [expr {$opening_x0 + $side_margin}] [expr {$opening_x1 - $side_margin}]] \
    south_x0 south_x1

# Pass-through pins on Metal5 at the height of rows 2 and 3, on tracks that
# no supply strap covers at either edge. pt_in[i] and pt_out[i] share a
# track, so each bit runs straight across.
set metal5 [[ord::get_db_tech] findLayer Metal5]
set track_grid [$block findTrackGrid $metal5]
set clearance [expr {round(1.0 * $dbu)}]
set covered {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $metal5} {
        continue
      }
      if {[$wire xMin] <= [$die xMin] + $clearance || [$wire xMax] >= [$die xMax] - $clearance} {
        lappend covered [list [expr {[$wire yMin] - $clearance}] [expr {[$wire yMax] + $clearance}]]
      }
    }
  }
}
set span_y0 [expr {[lindex $row3 1] + $clearance}]
set span_y1 [expr {[lindex $row2 3] - $clearance}]
set free_tracks {}
foreach y [$track_grid getGridY] {
  if {$y < $span_y0 || $y > $span_y1} {
    continue
  }
  set is_free 1
  foreach interval $covered {
    if {$y >= [lindex $interval 0] && $y <= [lindex $interval 1]} {
      set is_free 0
      break
    }
  }
  if {$is_free} {
    lappend free_tracks $y
  }
}

set bus_width [llength [get_ports pt_in*]]
if {[llength $free_tracks] < 2 * $bus_width} {
  utl::error FLW 21 "Only [llength $free_tracks] free Metal5 tracks for the pass-through bus."
}
set step [expr {[llength $free_tracks] / double($bus_width)}]
set west_x [lindex [microns $dbu [$die xMin]] 0]
set east_x [lindex [microns $dbu [$die xMax]] 0]
for {set bit 0} {$bit < $bus_width} {incr bit} {
  set y [lindex [microns $dbu [lindex $free_tracks [expr {int(($bit + 0.5) * $step)}]]] 0]
  place_pin -pin_name "pt_in\[$bit\]" -layer Metal5 -location [list $west_x $y] -force_to_die_boundary
  place_pin -pin_name "pt_out\[$bit\]" -layer Metal5 -location [list $east_x $y] -force_to_die_boundary
}

# The clock enters at the west end of the south opening, next to the middle.
set clock_x [expr {$south_x0 + $pin_halo}]
place_pin -pin_name clk -layer Metal2 -location [list $clock_x [lindex [microns $dbu [$die yMin]] 0]] \
    -force_to_die_boundary

# West: reference words in band N, current words in band S. The handshake
# pins of both streams sit together at the foot of band N, beside the intake
# logic that pairs the two field starts. Each ready depends on both streams
# within the cycle, and rows 2 and 3 leave no room for buffers on a wire
# between the bands.
set handshake [get_ports {cur_valid cur_ready cur_first ref_valid ref_ready ref_first}]
set handshake_y1 [format %.3f [expr {$band_north_y0 + 40.0}]]
set_io_pin_constraint -region left:$band_north_y0-$handshake_y1 -pin_names $handshake
set_io_pin_constraint -region left:$band_north_y0-$band_north_y1 -pin_names [get_ports ref_data*]
set_io_pin_constraint -region left:$band_south_y0-$band_south_y1 -pin_names [get_ports cur_data*]

# East: vectors and model leave band S
set_io_pin_constraint -region right:$band_south_y0-$band_south_y1 \
    -pin_names [concat [get_ports vec_*] [get_ports mdl_*]]

# South: reset, ring, TAP and scan
set_io_pin_constraint -region bottom:$south_x0-$south_x1 \
    -pin_names [concat [get_ports rst_n] [get_ports ring_*] [get_ports tap_*] [get_ports scan_*]]

utl::info FLW 22 "Pass-through bus on [llength $free_tracks] free Metal5 tracks,\
 bands N $band_north_y0-$band_north_y1 and S $band_south_y0-$band_south_y1 um,\
 south pins $south_x0-$south_x1 um."
