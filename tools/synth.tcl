# Flat synthesis of the block for the layout flow

set top $::env(DESIGN_NAME)
set out_dir $::env(SYNTH_OUT_DIR)
file mkdir $out_dir

set_thread_count $::env(SYNTH_THREADS)

# libraries, slow corner, SRAMs last
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)
read_lef -library [concat $::env(SC_LEF) $::env(MACRO_LEFS)]

# cells
set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Registers keep their names and polarity, and constant or equal ones are
# kept too, so that the sign-off register checks can pair them with the RTL.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# design
set rtl_files {}
foreach word [split [string trim [read [open $::env(RTL_LIST)]]] \n] {
  set word [string trim $word]
  if {$word eq "" || [string match "#*" $word] || [string match "//*" $word]} {
    continue
  }
  if {[file pathtype $word] ne "absolute"} {
    set word [file join [file dirname $::env(RTL_LIST)] $word]
  }
  lappend rtl_files $word
}
read_rtl -top $top {*}$rtl_files
link_design $top

if {[info exists ::env(SDC_HELPER_DIR)] && $::env(SDC_HELPER_DIR) ne ""} {
  read_sdc -read_dir $::env(SDC_HELPER_DIR) $::env(SDC_FILE)
} else {
  read_sdc $::env(SDC_FILE)
}

# Clock gates from the RTL wrappers are kept as written, also those whose
# enable is constant, since every macro clock passes one.
set clock_gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1 || ref_name == sg13g2_lgcp_1"]
if {[llength $clock_gates] > 0} {
  set_dont_touch $clock_gates
}

# The IDCODE tie cell pairs stay as instantiated, the open cell of each pair
# too, and their outputs are not folded into the capture logic.
set idcode_ties [get_cells -hierarchical -filter "ref_name == sg13g2_tiehi || ref_name == sg13g2_tielo" u_tap.u_idcode.*]
if {[llength $idcode_ties] != 62} {
  error "synthesis: found [llength $idcode_ties] IDCODE tie cells, expected 62"
}
set_dont_touch $idcode_ties
set_dont_touch [get_nets -of_objects [get_pins -of_objects $idcode_ties -filter "direction == output"]]

synthesize -stages $out_dir/stages

write_netlist $out_dir/$top.v
report_cell_usage -flat > $out_dir/cell_usage.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
report_results > $out_dir/results.rpt
