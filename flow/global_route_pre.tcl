# Layers and scan scenes for global routing

source [file join [file dirname [info script]] fastroute.tcl]

# The repairs at this stage keep the scan modes' hold, which the tree hook
# mended, from being undone by sizing for the function alone.
read_sdc -mode func $::env(RESULTS_DIR)/4_cts.sdc
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] test_modes.tcl]

# Scan flops stay where the stitch put them through this stage's repairs.
source [file join [file dirname [info script]] scan_places.tcl]
scan_flops_hold
