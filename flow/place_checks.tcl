# Placed-design checks of CI: legal macros and cells, connected supplies

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(STAGE_DEF)

set block [ord::get_db_block]
set failures 0

# Macros inside the core, on the grid, apart
# A DEF holds no core area, and the rows no longer span it since the rows at
# the west and east die edges are cut back, so the core comes from the
# layout settings.
set config [open [file join [file dirname [info script]] config.mk]]
set core_line [lsearch -inline -regexp [split [read $config] \n] {^export CORE_AREA\s*=}]
close $config
if {$core_line eq ""} {
  error "place check: no CORE_AREA in the layout settings"
}
set dbu [$block getDbUnitsPerMicron]
lassign [lmap value [lrange [split [string trim [lindex [split $core_line =] 1]]] 0 3] {
  expr {int(round($value * $dbu))}
}] core_x0 core_y0 core_x1 core_y1
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  if {[$box xMin] < $core_x0 || [$box yMin] < $core_y0 || [$box xMax] > $core_x1 || [$box yMax] > $core_y1} {
    puts "place check: macro [$inst getName] lies outside the core"
    incr failures
  }
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
    puts "place check: macro [$inst getName] is [$inst getPlacementStatus], not fixed"
    incr failures
  }
  # 5 nm manufacturing grid in database units
  set grid [expr {[$block getDbUnitsPerMicron] / 200}]
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    puts "place check: macro [$inst getName] is off the manufacturing grid"
    incr failures
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      puts "place check: macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
      incr failures
    }
  }
}
if {[llength $macros] != 15} {
  puts "place check: [llength $macros] macros, 15 expected"
  incr failures
}

# Supply pins of every instance on a supply net
set open_supply 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      if {$open_supply < 10} {
        puts "place check: [$inst getName]/[[$iterm getMTerm] getName] is on no net"
      }
      incr open_supply
    }
  }
}
if {$open_supply > 0} {
  puts "place check: $open_supply supply pins unconnected"
  incr failures
}

# Grid in one piece, cells legal
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "place check: power grid of $net: $message"
    incr failures
  }
}
if {[catch {check_placement -verbose} message]} {
  puts "place check: $message"
  incr failures
}

if {$failures > 0} {
  puts "place check: FAIL, $failures problems"
  exit 1
}
puts "place check: PASS, [llength $macros] macros, every supply pin connected"
