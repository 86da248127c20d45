# Buffers at the input ports
# Setup repair takes a port buffer out where that gains time, which left
# ring_rst_n on its synchronizer alone. Sign-off wants a buffer between every
# switching input and its logic, so one goes back in after the repairs.
scan_flops_release

set block [ord::get_db_block]
set port_buffers 0
global_route -start_incremental
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if {![regexp {^sg13g2_(buf|inv|antennanp)} [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {$bare} {
    regsub -all {[^A-Za-z0-9_]} [$bterm getName] _ name
    insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_2 -buffer_name port_$name -net_name port_$name
    incr port_buffers
  }
}
detailed_placement
global_route -end_incremental
utl::info FLW 70 "$port_buffers input ports buffered again."

# Antenna repair on the global routes
# The margin keeps the ratios clear of the limit, because the detailed
# router moves wires between layers and would otherwise reopen some.
repair_antennas -ratio_margin 20
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

# figures at global route
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew
