# New flops on the scan chains: each goes after the named element, between
# two neighbours on clk, and takes over the next element's scan input.
spare_054_flop  u_search.g_lane[6].g_other.u_lane.diff_q[0][2]$_DFF_P_
spare_055_flop  u_ref_strip.lane_ref_q[5][32]$_DFF_P_
spare_072_flop  u_search.g_lane[5].g_other.u_lane.diff_q[1][7]$_DFF_P_
spare_073_flop  u_ref_strip.lane_ref_q[7][28]$_DFF_P_
