# Scan flip-flop swap, run after the floorplan and before the power grid

# scan_replace crashes on IHP once the grid is built, and swapMaster wants
# equal pin lists, which the twins lack (SCD, SCE). So a new instance of the
# twin takes over every connection of the plain flop and then its name.

set scan_block [ord::get_db_block]
set scan_db [ord::get_db]

set scan_twins {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}

# The TAP keeps plain flops so that it works in test
set scan_keep_out {^u_tap[./]}

set scan_enable_term [$scan_block findBTerm scan_en]
if {$scan_enable_term == "NULL" || [$scan_enable_term getNet] == "NULL"} {
  error "scan swap: no net on port scan_en"
}
set scan_enable_net [$scan_enable_term getNet]

# Collect first
set scan_swap_list {}
set scan_kept 0
foreach inst [$scan_block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_twins $master_name]} {
    continue
  }
  if {[regexp $scan_keep_out [$inst getName]]} {
    incr scan_kept
    continue
  }
  lappend scan_swap_list $inst
}

# Swap
set scan_swapped [dict create]
foreach inst $scan_swap_list {
  set name [$inst getName]
  # the observe registers' mark from the floorplan ends here
  $inst setDoNotTouch 0
  set old_master [$inst getMaster]
  set new_master [$scan_db findMaster [dict get $scan_twins [$old_master getName]]]
  if {$new_master == "NULL"} {
    error "scan swap: [dict get $scan_twins [$old_master getName]] is not in the libraries"
  }

  set twin [odb::dbInst_create $scan_block $new_master "${name}__scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL"} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set twin_term [$twin findITerm $pin]
    if {$twin_term == "NULL"} {
      error "scan swap: [$new_master getName] has no pin $pin"
    }
    $iterm disconnect
    $twin_term connect $net
  }
  [$twin findITerm SCE] connect $scan_enable_net

  if {[$inst isPlaced]} {
    $twin setOrient [$inst getOrient]
    $twin setLocation {*}[$inst getLocation]
    $twin setPlacementStatus [$inst getPlacementStatus]
  }
  odb::dbInst_destroy $inst
  $twin rename $name
  dict incr scan_swapped [$new_master getName]
}

# Nothing sequential may stay plain outside the TAP
set scan_plain {}
foreach inst [$scan_block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^sg13g2_(dfrbpq?|dl[hl]r?q?)_[0-9]+$} $master_name]
      && ![regexp $scan_keep_out [$inst getName]]} {
    lappend scan_plain "[$inst getName] ($master_name)"
  }
}

puts "scan swap: [llength $scan_swap_list] flops swapped, $scan_kept kept in the TAP"
dict for {master count} $scan_swapped {
  puts [format "  %-20s %6d" $master $count]
}
if {[llength $scan_plain] > 0} {
  puts "scan swap: sequential cells left without scan:"
  foreach line [lrange $scan_plain 0 19] {
    puts "  $line"
  }
  error "scan swap: [llength $scan_plain] sequential cells outside the TAP have no scan twin"
}
if {[llength $scan_swap_list] == 0} {
  error "scan swap: no flop found to swap"
}
