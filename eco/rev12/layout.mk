# Revision 1.2: the change on the routed 1.1 database, and its final layout

REV12_SCRIPTS = $(addprefix eco/rev12/,change.tcl connections.txt chain_links.txt spare_use.txt)
STAMP_INPUTS_rev12 = $(REV12_SCRIPTS)

.PHONY: rev12 rev12-layout

rev12: rev12-layout $(REV12)/scan_chains.json

rev12-layout: $(REV12)/6_final.gds $(IMAGE_DIR)/6_final_rev12.png

# The start is the 1.1 final database as the frozen scripts rebuild it, held
# to the release build by its digest.
$(REV12)/6_1_fill.odb: $(E)/6_final.gds $(REV12_BUILD)/start_digest.ok $(STAMPS)/rev12.sha256
	mkdir -p $(REV12)
	cp $(E)/6_final.odb $(REV12)/6_0_rev12_input.odb
	cp $(E)/6_final.sdc $(REV12)/6_0_rev12_input.sdc
	$(ROUTE_FLOW) FLOW_VARIANT=rev12 run RUN_SCRIPT=$(CURDIR)/eco/rev12/change.tcl RUN_LOG_NAME_STEM=6_0_rev12
	test -f $@

$(REV12)/6_final.def: $(REV12)/6_1_fill.odb
	$(FLOW) FLOW_VARIANT=rev12 do-6_final.sdc do-6_report

$(REV12)/6_final.gds: $(REV12)/6_final.def
	$(FLOW) FLOW_VARIANT=rev12 do-gds

# Chain description of the changed layout
$(REV12)/scan_chains.json: $(R)/scan_chains.json eco/rev12/chain_links.txt eco/rev12/rechain.py
	python3 eco/rev12/rechain.py $(R)/scan_chains.json eco/rev12/chain_links.txt -o $@

$(IMAGE_DIR)/6_final_rev12.png: $(REV12)/6_final.def flow/save_image.tcl
	$(call stage_image,$<,6_final_rev12,1600)
	$(call stage_image,$<,6_final_rev12_small,600)

# Equivalence reference: the patched RTL, synthesized as the 1.1 RTL is
REV12_SYNTH_DIR = $(REV12_BUILD)/synth
REV12_NETLIST = $(REV12_SYNTH_DIR)/$(DESIGN).v
STAMP_INPUTS_rev12_synth = $(REV12_SRC)/design.json $(wildcard $(REV12_SRC)/rtl/*.sv) $(wildcard constraints/*) \
  tools/synth.tcl tools/tools.mk

rev12: $(REV12_NETLIST)

$(STAMPS)/rev12_synth.sha256: $(REV12_SRC)/design.json

$(REV12_BUILD)/rtl.f: $(REV12_SRC)/design.json
	python3 -c 'import json, os, sys; print("\n".join(os.path.abspath(f) for f in json.load(open(sys.argv[1]))["files"]))' \
	  $< > $@

$(REV12_NETLIST): SYNTH_DIR = $(REV12_SYNTH_DIR)
$(REV12_NETLIST): RTL_LIST = $(REV12_BUILD)/rtl.f
$(REV12_NETLIST): $(REV12_BUILD)/rtl.f $(STAMPS)/rev12_synth.sha256
	mkdir -p $(REV12_SYNTH_DIR)
	$(SYNTH_RUN) > $(REV12_SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(REV12_SYNTH_DIR)/synth.log; exit 1)

# Own checks on the changed layout: those of 1.1 on its chains, spares in
# use and patched sources, and the checks of the change itself
REV12_CHECK_VARS = FINAL=$(REV12) CHAINS=$(REV12)/scan_chains.json SPARE_USE=eco/rev12/spare_use.txt \
  CHECK_OUT=$(REV12_BUILD)/checks BENCH_DESIGN=$(REV12_SRC)/design.json \
  FOUR_STATE_ARGS="$(addprefix --swap $(REV12_SRC)/rtl/,me_intake.sv me_tap.sv)"
REV12_OWN_CHECKS = bench-long layout-checks scan-checks hold-area hold-area-negative four-state four-state-gate \
  scan-shift scan-capture scan-capture-negative input-faults ir-bist views-check views-check-negative \
  text-views-check gds-inside gds-inside-negative base-compare base-compare-negative decap-capacitance \
  $(REV12_CHANGE_CHECKS)

.PHONY: rev12-checks

rev12-checks: rev12 views
	$(MAKE) --no-print-directory $(REV12_CHECK_VARS) $(REV12_OWN_CHECKS)

# Picture of the change: the rerouted nets and the spare cells taken
REV12_REROUTED = $(REV12_BUILD)/rerouted_nets.txt

$(REV12_REROUTED): $(E)/6_final.def $(REV12)/6_final.def eco/rev12/rerouted_nets.py
	python3 eco/rev12/rerouted_nets.py $(E)/6_final.def $(REV12)/6_final.def -o $@

$(IMAGE_DIR)/change_rev12.png: $(REV12)/6_final.def $(REV12_REROUTED) eco/rev12/change_image.tcl
	mkdir -p $(IMAGE_DIR)
	$(LEF_ENV) STAGE_DEF=$(REV12)/6_final.def CHANGE_NETS=$(REV12_REROUTED) \
	  CHANGE_CELLS="$$(grep -v '^#' eco/rev12/spare_use.txt | tr '\n' ' ')" IMAGE_PREFIX=$(IMAGE_DIR)/change_rev12 \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit -gui eco/rev12/change_image.tcl \
	  > $(IMAGE_DIR)/change_rev12.log 2>&1 || (tail -20 $(IMAGE_DIR)/change_rev12.log; exit 1)

rev12-layout: $(IMAGE_DIR)/change_rev12.png
