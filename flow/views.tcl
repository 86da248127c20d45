# Hand-off views from the routed DEF

set design $::env(DESIGN_NAME)
set views $::env(VIEWS_DIR)
set work $::env(VIEWS_WORK_DIR)
set platform $::env(PLATFORM_DIR)
set sram_dir $::env(SRAM_DIR)
set srams $::env(SRAM_CELLS)
set constraints [file normalize [file join [file dirname [info script]] .. constraints]]

# The kit has one set of extraction rules. Sign-off times the slow corner
# with 12% more capacitance and the fast corner with 12% less, so the SPEF of
# each corner is scaled the same way.
# corner {standard cell corner, SRAM corner, capacitance scale}
set corners {
  slow_1p08V_125C {slow_1p08V_125C slow_1p08V_125C 1.12}
  typ_1p20V_25C {typ_1p20V_25C typ_1p20V_25C 1.0}
  fast_1p32V_m40C {fast_1p32V_m40C fast_1p32V_m55C 0.88}
}

proc corner_libraries {corner} {
  global corners platform sram_dir srams
  lassign [dict get $corners $corner] cell_corner sram_corner
  set libraries [list $platform/lib/sg13g2_stdcell_$cell_corner.lib]
  foreach sram $srams {
    lappend libraries $sram_dir/lib/${sram}_$sram_corner.lib
  }
  return $libraries
}

# A driver whose net has no load carries no wire, so it needs no parasitics;
# the second scan stitch leaves a few port buffers so.
proc check_annotation {} {
  with_output_to_variable report { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers.*Found (\d+) partially} $report -> missing partial]} {
    error "views: no parasitic annotation report"
  }
  set unloaded 0
  foreach {- name} [regexp -all -inline -line {^\s+(\S+/\S+)\s*$} $report] {
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
      incr unloaded
    }
  }
  if {$missing - $unloaded != 0 || $partial != 0} {
    error "views: [expr {$missing - $unloaded}] loaded drivers without parasitics and $partial in part"
  }
  if {$unloaded > 0} {
    puts "views: $unloaded drivers with no load and no parasitics"
  }
}

proc copy_lines {from to pattern replacement} {
  set input [open $from]
  set output [open $to w]
  while {[gets $input line] >= 0} {
    if {[regsub $pattern $line $replacement line] && $line eq ""} {
      continue
    }
    puts $output $line
  }
  close $input
  close $output
}

# Layout
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach sram $srams {
  read_lef $sram_dir/lef/$sram.lef
}
read_def $::env(VIEWS_DEF)

if {[info exists ::env(VIEWS_CORNER)]} {
  # Timing model of one corner
  # Only this corner's libraries are loaded, because with several corners in
  # the session every model gets the slow clock-to-output, which hides hold
  # misses at the top. The constraints have no driving cells, since the model
  # would count the clock port's driver into every arc.
  set corner $::env(VIEWS_CORNER)
  foreach library [corner_libraries $corner] {
    read_liberty $library
  }
  read_spef $views/${design}_$corner.spef
  check_annotation
  read_sdc $work/model.sdc
  write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib

} elseif {[info exists ::env(VIEWS_MODE)]} {
  # Constraints of one mode
  # The mode is timed at the slow and fast corners with the tree propagated,
  # so that its port budgets count from the register nearest the mean clock
  # arrival at both.
  set mode $::env(VIEWS_MODE)
  set timing_corners {slow_1p08V_125C fast_1p32V_m40C}
  define_corners {*}$timing_corners
  foreach corner $timing_corners {
    foreach library [corner_libraries $corner] {
      read_liberty -corner $corner $library
    }
    read_spef -corner $corner $views/${design}_$corner.spef
  }
  check_annotation

  set ::clock_tree_built 1
  read_sdc $constraints/$mode.sdc
  write_sdc $work/${mode}_written.sdc

  # The speed modes count their port budgets from a reference register.
  # Without a propagated tree the helper falls back to the bare clock, and
  # that must not pass unseen.
  if {$mode in {func bist model}} {
    set input [open $work/${mode}_written.sdc]
    set text [read $input]
    close $input
    if {[string first "-reference_pin" $text] < 0} {
      error "views: the $mode constraints lost the reference register of their port budgets"
    }
  }

  # The timing models are written in their own mode (function with scan_mode
  # and scan_en free), so that the scan ports get arcs as well. The hand-off
  # constraints keep their driving cells but name no corner's library.
  if {$mode eq "model"} {
    copy_lines $work/${mode}_written.sdc $work/model.sdc {^set_driving_cell .*} {}
  } else {
    copy_lines $work/${mode}_written.sdc $views/$mode.sdc {^(set_driving_cell .*)-library \S+ } {\1}
  }

} elseif {[info exists ::env(VIEWS_INSERTION)]} {
  # Clock insertion delay at every corner, for the chip's clock tree
  # A register's arrival is taken midway between early and late, as the
  # constraints take it when they pick the register that the port budgets
  # count from. Only rising-edge registers count, so the clock gates are left
  # out.
  set timing_corners [dict keys $corners]
  define_corners {*}$timing_corners
  foreach corner $timing_corners {
    foreach library [corner_libraries $corner] {
      read_liberty -corner $corner $library
    }
    read_spef -corner $corner $views/${design}_$corner.spef
  }
  check_annotation
  read_sdc $views/func.sdc

  proc arrival {pin clock corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 6 $pin }
    if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late] \
        || ![string is double -strict $early] || ![string is double -strict $late]} {
      error "views: no rising arrival of $clock at [get_full_name $pin] in $corner"
    }
    return [expr {($early + $late) / 2.0}]
  }

  proc spread {values} {
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    return [list $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }

  # Registers on paths from the inputs or to the outputs; the walk follows
  # the arcs that the timer uses, so the constant scan ports reach none.
  set port_registers {}
  foreach cell [concat \
      [get_fanout -from [all_inputs -no_clocks] -endpoints_only -only_cells -trace_arcs enabled] \
      [get_fanin -to [all_outputs] -startpoints_only -only_cells -trace_arcs enabled]] {
    dict set port_registers [get_full_name $cell] 1
  }

  set input [open $views/func.sdc]
  set text [read $input]
  close $input
  set references {}
  foreach {- clock pin} [regexp -all -inline {\-clock \[get_clocks \{(\S+)\}\][^\n]* \-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
    dict set references $clock $pin 1
  }

  set report [open $views/insertion_delay.rpt w]
  puts $report "# Clock insertion delay from the views' netlist, SPEF and function constraints, in ns"
  puts $report "# clock source corner registers mean min max port_registers port_mean port_min port_max reference_arrival reference"
  foreach clock [lmap item [all_clocks] { get_name $item }] {
    set source [join [lmap item [get_property [get_clocks $clock] sources] { get_full_name $item }] ,]
    set registers [all_registers -rise_clock $clock -edge_triggered -clock_pins]
    if {[llength $registers] == 0} {
      error "views: $clock reaches no register"
    }
    set reference -
    if {[dict exists $references $clock]} {
      if {[dict size [dict get $references $clock]] != 1} {
        error "views: the budgets of $clock count from several registers"
      }
      set reference [lindex [dict keys [dict get $references $clock]] 0]
    }
    foreach corner $timing_corners {
      set all {}
      set ports {}
      foreach pin $registers {
        set time [arrival $pin $clock $corner]
        lappend all $time
        if {[dict exists $port_registers [get_full_name [$pin instance]]]} {
          lappend ports $time
        }
      }
      if {[llength $ports] == 0} {
        error "views: no register of $clock is on a port path"
      }
      set reference_time -
      if {$reference ne "-"} {
        set reference_time [format %.4f [arrival [get_pins $reference] $clock $corner]]
      }
      puts $report [format "%s %s %s %d %.4f %.4f %.4f %d %.4f %.4f %.4f %s %s" $clock $source $corner \
        [llength $all] {*}[spread $all] [llength $ports] {*}[spread $ports] $reference_time $reference]
    }
  }
  close $report

} else {
  # Netlist without fill
  set spacers {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[$master getType] eq "CORE_SPACER"} {
        lappend spacers [$master getName]
      }
    }
  }
  write_verilog -remove_cells $spacers $views/$design.v

  # Abstract
  # Metal1 to Metal5 and TopMetal1 carry wires or straps over the whole block,
  # so each is closed as one obstruction. TopMetal2 stays free for the chip.
  write_abstract_lef -bloat_occupied_layers $views/$design.lef

  # Parasitics
  define_process_corner -ext_model_index 0 nominal
  extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
  write_spef $work/$design.spef

  set input [open $work/$design.spef]
  set nominal [read $input]
  close $input
  dict for {corner settings} $corners {
    set scale [format %g [lindex $settings 2]]
    if {![regsub {\n\*C_UNIT 1 PF\n} $nominal "\n*C_UNIT $scale PF\n" scaled]} {
      error "views: $work/$design.spef has no capacitance unit of 1 PF"
    }
    set output [open $views/${design}_$corner.spef w]
    puts -nonewline $output $scaled
    close $output
  }
}
