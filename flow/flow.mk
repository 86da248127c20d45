# Synthesis and layout stages of motion_estimator

ROUTE_CORES ?= 8

BLOCK_SDC ?= constraints/func.sdc
SDC_HELPER_DIR ?= /opt/signoff

BUILD = $(abspath $(BUILD_DIR))
SYNTH_DIR = $(BUILD)/synth
BLOCK_NETLIST = $(SYNTH_DIR)/$(DESIGN).v
FLOW_RESULTS = $(BUILD)/results/ihp-sg13g2/$(DESIGN)/base
FLOW_REPORTS = $(BUILD)/reports/ihp-sg13g2/$(DESIGN)/base
FLOW_STAMPS = $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc
ECO_RESULTS = $(BUILD)/results/ihp-sg13g2/$(DESIGN)/eco
IMAGE_DIR = $(BUILD)/images

# RTL files in the order of design.json
RTL_LIST ?= $(BUILD)/rtl.f
RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

$(BUILD)/rtl.f: design.json
	mkdir -p $(BUILD)
	python3 -c 'import json, os; print("\n".join(os.path.abspath(f) for f in json.load(open("design.json"))["files"]))' > $@

# The netlist is made here, so the flow is told never to remake it. Its copy
# of the constraints sources the original, which finds its own helper files.
FLOW_ARGS = -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(BUILD) \
  BLOCK_NETLIST=$(BLOCK_NETLIST) \
  BLOCK_SDC=$(abspath $(BLOCK_SDC)) \
  $(FLOW_TOOL_ARGS) \
  $(foreach file,$(FLOW_STAMPS),-o $(file))
FLOW = $(MAKE) $(FLOW_ARGS) NUM_CORES=$(NUM_CORES)
ROUTE_FLOW = $(MAKE) $(FLOW_ARGS) NUM_CORES=$(ROUTE_CORES)

LEF_ENV = TECH_LEF=$(PLATFORM_DIR)/lef/sg13g2_tech.lef SC_LEF=$(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  ADDITIONAL_LEFS="$(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lef/$(cell).lef)"

# DEF of a stage: $(call stage_def,FOLDER,STAGE)
define stage_def
	STAGE_ODB=$(1)/$(2).odb STAGE_DEF=$(1)/$(2).def $(PNR_RUN) flow/write_def.tcl
endef

# Picture of a DEF: $(call stage_image,DEF,NAME,WIDTH)
define stage_image
	mkdir -p $(IMAGE_DIR)
	$(LEF_ENV) STAGE_DEF=$(1) IMAGE_PREFIX=$(IMAGE_DIR)/$(2) IMAGE_WIDTH=$(3) \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit -gui flow/save_image.tcl \
	  > $(IMAGE_DIR)/$(2).log 2>&1 || (tail -20 $(IMAGE_DIR)/$(2).log; exit 1)
endef

.PHONY: synth floorplan place congestion cts grt route final gds eco pictures

# Every stage starts from the saved database of the one before. Its own
# inputs enter through a content stamp, which is rewritten only when their
# content changes, so a fresh checkout or a touched file redoes nothing and
# an edited one redoes its stage and those after it.
STAMPS = $(BUILD)/stamps
FORCE:

$(STAMPS)/%.sha256: FORCE
	@mkdir -p $(STAMPS)
	@cat $(sort $(STAMP_INPUTS_$*)) /dev/null | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

R = $(FLOW_RESULTS)
FLOORPLAN_SCRIPTS = flow/scan_keep.tcl $(addprefix flow/,floorplan_plan.tcl macro_place.tcl tapcell.tcl tracks.tcl \
  pdn.tcl supply_pins.tcl scan_swap.tcl)
PLACE_SCRIPTS = $(addprefix flow/,pins.tcl pin_frame.tcl scan_stitch.tcl global_place_post.tcl idcode_ties.tcl spare_cells.tcl \
  floorplan_plan.tcl pass_buffers.tcl)

# Synthesis

synth: $(R)/1_synth.odb

STAMP_INPUTS_synth = design.json $(RTL_FILES) $(wildcard constraints/*) tools/synth.tcl tools/tools.mk
STAMP_INPUTS_floorplan = flow/config.mk $(FLOORPLAN_SCRIPTS)
STAMP_INPUTS_place = $(PLACE_SCRIPTS)
STAMP_INPUTS_cts = flow/cts_post.tcl flow/clock_gates.tcl flow/test_modes.tcl flow/scan_places.tcl
STAMP_INPUTS_grt = flow/fastroute.tcl flow/global_route_pre.tcl flow/global_route_post.tcl flow/test_modes.tcl \
  flow/scan_places.tcl
STAMP_INPUTS_eco = flow/eco.tcl flow/decap.tcl flow/test_modes.tcl

$(BLOCK_NETLIST): $(RTL_LIST) $(STAMPS)/synth.sha256
	mkdir -p $(SYNTH_DIR)
	$(SYNTH_RUN) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)

$(FLOW_STAMPS) &: $(BLOCK_NETLIST)
	mkdir -p $(R)
	cp $(BLOCK_NETLIST) $(R)/1_2_yosys.v
	echo "source $(abspath $(BLOCK_SDC))" > $(R)/1_2_yosys.sdc

$(R)/1_synth.odb: $(FLOW_STAMPS)
	$(FLOW) synth

# Floorplan and placement

floorplan: $(R)/2_floorplan.def

$(R)/2_floorplan.odb: $(R)/1_synth.odb $(STAMPS)/floorplan.sha256
	$(FLOW) do-floorplan

place: $(R)/3_place.def $(FLOW_REPORTS)/congestion.rpt

$(R)/3_place.odb: $(R)/2_floorplan.odb $(STAMPS)/place.sha256
	$(FLOW) do-place

$(FLOW_REPORTS)/congestion.rpt: $(R)/3_place.def flow/congestion.tcl flow/fastroute.tcl
	$(LEF_ENV) STAGE_DEF=$(R)/3_place.def REPORT_DIR=$(FLOW_REPORTS) \
	  $(PNR_RUN) flow/congestion.tcl > $(FLOW_REPORTS)/congestion.log 2>&1
	grep -E "Total|overflow" $(FLOW_REPORTS)/congestion.log | tail -8

# Clock tree

cts: $(R)/4_cts.def

$(R)/4_cts.odb: $(R)/3_place.odb $(STAMPS)/cts.sha256
	$(FLOW) do-cts

# Global route with antenna repair, then detailed route and fill cells

grt: $(R)/5_1_grt.def

$(R)/5_1_grt.odb: $(R)/4_cts.odb $(STAMPS)/grt.sha256
	$(FLOW) do-grt

route: $(R)/5_route.def

$(R)/5_route.odb: $(R)/5_1_grt.odb
	$(ROUTE_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Final database, DEF and netlist for sign-off, with extraction and reports
final: $(R)/6_final.def $(IMAGE_DIR)/6_final.png

$(R)/6_final.def: $(R)/5_route.odb
	$(FLOW) do-finish

gds: $(R)/6_final.gds

$(R)/6_final.gds: $(R)/6_final.def
	$(FLOW) do-gds

# Stage DEF files, for OpenROAD and the pictures
$(R)/%.def: $(R)/%.odb
	$(call stage_def,$(R),$*)

# ECO on the routed database. It writes the fill stage of its own variant,
# from which the final report, the DEF and the GDS are made as in the base.
E = $(ECO_RESULTS)
BASE_SPEF_DIR = $(BUILD)/signoff_base/parasitics

# Sign-off's parasitics of the base layout, which read about 0.1 ns worse at
# the slow corner than the flow's own extraction
$(BASE_SPEF_DIR)/extracted: $(R)/6_final.gds
	@test "$$(realpath build)" = "$$(realpath $(BUILD))" || { echo "the sign-off configuration reads build/," \
	  "which is not $(BUILD): point build at it for this step"; exit 1; }
	signoff run $(CONFIG) -D stage=base --only parasitics --out $(BUILD)/signoff_base
	ls $(BASE_SPEF_DIR)/slow_*.spef $(BASE_SPEF_DIR)/fast_*.spef
	touch $@

eco: $(E)/6_final.gds $(IMAGE_DIR)/6_final_eco.png

$(E)/6_1_fill.odb: $(R)/6_final.def $(BASE_SPEF_DIR)/extracted $(STAMPS)/eco.sha256
	mkdir -p $(E)
	cp $(R)/6_final.odb $(E)/6_0_eco_input.odb
	cp $(R)/6_final.sdc $(E)/6_0_eco_input.sdc
	ECO_SPEF_DIR=$(BASE_SPEF_DIR) $(ROUTE_FLOW) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl \
	  RUN_LOG_NAME_STEM=6_0_eco
	test -f $@

$(E)/6_final.def: $(E)/6_1_fill.odb
	$(FLOW) FLOW_VARIANT=eco do-6_final.sdc do-6_report

$(E)/6_final.gds: $(E)/6_final.def
	$(FLOW) FLOW_VARIANT=eco do-gds

# Pictures, drawn by OpenROAD from the DEF files
pictures: $(IMAGE_DIR)/3_place.png $(IMAGE_DIR)/4_cts.png $(IMAGE_DIR)/6_final.png

$(IMAGE_DIR)/%.png: $(R)/%.def flow/save_image.tcl
	$(call stage_image,$<,$*,1600)
	$(call stage_image,$<,$*_small,600)

$(IMAGE_DIR)/6_final_eco.png: $(E)/6_final.def flow/save_image.tcl
	$(call stage_image,$<,6_final_eco,1600)
	$(call stage_image,$<,6_final_eco_small,600)
