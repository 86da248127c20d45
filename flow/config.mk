# Layout settings of motion_estimator on IHP SG13G2

export DESIGN_NAME = motion_estimator
export DESIGN_NICKNAME = motion_estimator
export PLATFORM = ihp-sg13g2

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# Netlist and constraints come from the project Makefile. BLOCK_SDC keeps
# the path for the clock tree hook, where SDC_FILE is no longer set.
export SYNTH_NETLIST_FILES = $(BLOCK_NETLIST)
export SDC_FILE = $(BLOCK_SDC)
export BLOCK_SDC

# SRAMs
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_CELLS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lef/$(cell).lef)
export ADDITIONAL_GDS = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/gds/$(cell).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(cell)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(cell)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(cell)_typ_1p20V_25C.lib)

# Setup and hold are repaired at both corners.
export CORNERS = slow fast

# Floorplan: 6,678 sites by 422 rows (Floorplan, section Outline)
# The core leaves one row free at the north and south edges, since the
# Metal1 rails of an edge row reach 0.22 um past the row, and so past a
# die edge that the core shares.
export DIE_AREA = 0 0 3205.44 1602.72
export CORE_AREA = 0 3.78 3205.44 1598.94
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/supply_pins.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
# Signal pins at the places of release 1.0 (generated from its final DEF)
export PIN_FRAME = $(FLOW_DIR)/pin_frame.tcl
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal2

# Observe registers and wrapper multiplexers are kept.
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/scan_keep.tcl

# Scan flops are swapped in before the grid and stitched by location after
# the first global placement.
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
# The final global placement moves flops by up to some hundreds of um, so
# the chains are stitched again after it. The IDCODE tie pairs and the spare
# clusters are placed then too, after the chains, which leave them out.
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place_post.tcl

# Placement. The rows are only 27% full after placement, but at a density
# of 0.60 the placer packed the logic into blobs, and the reference strip's
# word assembly in band N overflowed Metal2 in global routing. A lower
# density and padding on each side of every cell (two sites in global and
# one in detailed placement) leave pin access room there, and still leave
# room for the tree and the hold buffers.
export PLACE_DENSITY = 0.45
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 2
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100

# Sign-off extracts the slow corner at 1.12 times the nominal capacitance,
# and a net that the repairs left at 2.4 ns of slew read 3.0 ns there against
# the 2.5 ns limit. The repairs keep a fifth of every limit in hand.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/pass_buffers.tcl

# Clock tree. The Liberty fanout limit of 8 binds the leaves too, and the
# tree builder spends skew on timing unless a limit bounds it. Leaves take
# at most seven sinks, so that a metal-only change can hang a spare flop on
# any leaf near it; at eight, 785 of the 885 leaves of build q1 were full. CTS_ARGS
# replaces the flow's own flags, so all of them are given here.
# Balanced against the flops behind the SRAM clock gates, the tree of clk
# took 2.9 to 3.2 ns, and in scan every input then needed over 3 ns of hold
# delay, more than the bus's function budget leaves. Without that balancing
# the gated flops come about 0.6 ns late.
# The tree builder sets repeaters at least 151.2 um apart on this kit. At
# that spacing the chains of small inverters that span the 3.2 mm die set
# the depth of the tree; at 300 um a register's clock pin stands 16 to 22
# cells below the port. Clusters of at most 175 um across keep enough
# ungated leaves with a free slot near the spare flops (the spare reach of
# make clock-figures). runs/j1 gives the trials behind both values.
export CTS_CLUSTER_SIZE = 7
export CTS_CLUSTER_DIAMETER = 175
export CTS_BUF_DISTANCE = 300
export CTS_MAX_SKEW = 0.3
export CTS_ARGS = -sink_clustering_size $(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $(CTS_BUF_DISTANCE) -max_skew $(CTS_MAX_SKEW) -no_insertion_delay -repair_clock_nets
export PRE_CTS_TCL = $(FLOW_DIR)/clock_gates.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/cts_post.tcl

# Hold into the SRAMs at the fast corner needs the margin.
export HOLD_SLACK_MARGIN = 0.1
export SETUP_SLACK_MARGIN = 0.05

# Global route. The layer adjustments and the scan scenes are read again at
# this stage, and the hook repairs antennas on the global routes with a
# margin, in place of the flow's own repair.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_post.tcl
export SKIP_ANTENNA_REPAIR = 1

# Routing on Metal2 to Metal5, Metal1 for cell pins
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Fill of the routed base layout. The ECO stage, which gives the final
# layout, puts decap cells in first where no routed Metal1 comes near
# (flow/decap.tcl), and these in what is left.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
