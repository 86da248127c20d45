# Settings ring and core, in function and BIST

# ring_clk and clk are unrelated at speed. The ring reset level and the update
# toggle pass two-stage synchronizers, and the held word is copied four clk
# cycles after the toggle change is seen, or at the next-to-last edge of a core
# reset, where a field takes the copy only if the toggle shows no change at the
# two edges after the reset. Every path is bounded to one core period, so the
# word's bits settle before a copy that a field may take.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Scan chains pass between the two clocks through lockup latches. With scan_en
# low these hops carry nothing, but the timer still times the scan inputs, so
# they are bounded as crossings. They are the only paths from clk into
# ring_clk, and this bound matches nothing until the chains are stitched.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
