# Cells kept through the layout

set keep_block [ord::get_db_block]

# Nothing reads the observe registers until the scan stitch gives them a
# chain neighbour, so the floorplan's dead-logic removal would take them and
# their parity trees. The scan swap clears the mark when it replaces them.
set observe_count 0
foreach inst [$keep_block getInsts] {
  if {[regexp {^u_(cur|ref|pt)_observe[./]parity_q} [$inst getName]]} {
    $inst setDoNotTouch 1
    incr observe_count
  }
}
if {$observe_count != 33} {
  error "scan keep: found $observe_count observe registers, expected 33"
}

# The wrapper multiplexers stay as they are, since a repair that rebuilds one
# into other gates leaves its pin leg open to the timing of the test modes.
set select_count 0
foreach inst [$keep_block getInsts] {
  if {[regexp {^u_stream_wrap[./]g_select} [$inst getName]]} {
    $inst setDoNotTouch 1
    incr select_count
  }
}
if {$select_count != 6} {
  error "scan keep: found $select_count wrapper multiplexers, expected 6"
}

# The IDCODE tie cell pairs stay as drawn, with their nets: the floorplan
# would remove the open cell of each pair as dead logic and give the
# connected one's load a tie cell of its own.
set tie_count 0
foreach inst [$keep_block getInsts] {
  if {[regexp {^u_tap[./]u_idcode[./]g_bit\\?\[([0-9]+)\\?\][./]u_(high|low)$} [$inst getName]]} {
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        [$iterm getNet] setDoNotTouch 1
      }
    }
    incr tie_count
  }
}
if {$tie_count != 62} {
  error "scan keep: found $tie_count IDCODE tie cells, expected 62"
}
utl::info FLW 60 "$observe_count observe registers, $select_count wrapper multiplexers and $tie_count IDCODE tie cells kept."
