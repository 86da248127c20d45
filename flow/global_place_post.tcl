# After the final global placement: scan chains by location, then the spare
# clusters and the IDCODE tie bank, which stay off the chains.
set post_dir [file dirname [info script]]
source [file join $post_dir scan_stitch.tcl]
source [file join $post_dir spare_cells.tcl]
source [file join $post_dir idcode_ties.tcl]
