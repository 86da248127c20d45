# Scan flops held in place through the timing repairs
#
# The repairs move cells along late paths, and at the clock tree of build q4
# one moved u_fit.u_solve.product[33] 165 um away from its chain neighbours,
# which left a hop of 210 um against the limit of 200. The chains are
# stitched by location after the final global placement, so the flops keep
# the places that the stitch saw (less legalization) while the repairs run.
proc scan_flops_hold {} {
  set ::scan_flops_held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [$inst findITerm SCD] eq "NULL"
        || [string match spare_* [$inst getName]]} {
      continue
    }
    $inst setPlacementStatus LOCKED
    lappend ::scan_flops_held $inst
  }
  utl::info FLW 80 "[llength $::scan_flops_held] scan flops held in place."
}

proc scan_flops_release {} {
  if {![info exists ::scan_flops_held]} {
    utl::error FLW 81 "No scan flops were held in place."
  }
  foreach inst $::scan_flops_held {
    $inst setPlacementStatus PLACED
  }
  set ::scan_flops_held {}
}
