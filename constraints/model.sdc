# Timing models: function timing with scan_mode and scan_en left free

# The sign-off modes hold the test inputs by case analysis. Left free here,
# the scan ports get arcs in the timing models as well.

set constraints [file dirname [info script]]

set clk_period 8.333
source [file join $constraints clocks.tcl]

source [file join $constraints ports.tcl]
source [file join $constraints streams.tcl]
source [file join $constraints crossings.tcl]
