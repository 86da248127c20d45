include = "signoff/motion_estimator.limits.toml"
design = "design.json"
# A flat block of 50,000 cells and 15 SRAMs, with about 158,000 decap cells
# in the fill from release 1.1: every tool gets five times its time.
patience = 5

# The ECO stage on the routed database gives the final layout; -D stage=base
# reads the routed layout before it, whose parasitics the ECO times on.
[vars]
stage = "eco"

[files]
synth = "build/synth/motion_estimator.v"
def = "build/results/ihp-sg13g2/motion_estimator/$stage/6_final.def"
gds = "build/results/ihp-sg13g2/motion_estimator/$stage/6_final.gds"

# Our own models of the macros, written from the datasheet, let the bench
# give chosen macros a stuck bit and so see BIST flag them.
# The waiting-state flags left set through a reset: the bench's reset with a
# word of the old field held must see ready rise one edge early.
[[fault]]
name = "flags_kept_in_reset"
build = "sed -i 's/if (rst || in_field_q) begin/if (in_field_q) begin/' rtl/me_intake.sv"
fails = "bench"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/sram_models/me_sram_1p_bist.sv", "tb/sram_models/RM_IHPSG13_1P_512x64_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["tb/sram_models/me_sram_1p_bist.sv", "tb/sram_models/RM_IHPSG13_1P_512x32_c2_bm_bist.sv"]

# Function power on the bench's workload run, named by its arguments, over
# the whole run: no time window.
[power]
mode = "func"
workload = "+test=workload +case=r1 +ring"

# Modes, the main one first
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

[timing]
max_delay_ns = 8.333

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func", "bist"]
reason = "reset pins asynchronous to every clock, each synchronized into its own clock and then applied synchronously"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["shift", "capture"]
reason = "in test the reset pins pass the same synchronizers, since no reset bypass is built"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.toggle_q", "u_ring.ring_reset_q"]
reason = "the ring update toggle and the ring reset level cross from ring_clk into clk as levels"

# The chain that holds the ring_clk flops ends on one of them, so its scan_out
# shows a ring_clk register to a port that clk times. Which ring register
# ends it follows the placement. In function the port is unused; in shift
# and capture both clocks come from one tester source.
[[crossing]]
scheme = "other"
from = ["u_ring.*"]
to = ["scan_out*"]
reason = "scan output of the chain that ends in the ring_clk domain, unused in function and timed with clk in test"

[[crossing]]
scheme = "qualified"
from = ["u_ring.held_q"]
reason = "the held settings word is copied into clk four cycles after the synchronized update toggle changes, or at the next-to-last edge of a core reset, and a field takes that copy only when the synchronized toggle shows no change at the two edges after the reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.run_level_q"]
reason = "the BIST run level crosses from tck into clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.bist_done_q", "u_mbist.bist_fail_q"]
reason = "BIST done and the fail flags cross into tck, and the flags are read only once done is set"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are put in after the first global placement, and scan_out is tied low before that"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches (sg13g2_dllrq_1) where a scan chain passes between clk and ring_clk"

# Over 10,000 cells a release runs the kit's main rules alone; the extra
# rules take over an hour on this die.
[decks]
extra_rules = false
