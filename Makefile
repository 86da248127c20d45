# Rasalgethi-ME motion estimator

DESIGN = motion_estimator
BUILD_DIR ?= build
NUM_CORES ?= 8
CONFIG = signoff/$(DESIGN).toml

.DEFAULT_GOAL := all

include tools/tools.mk
include tools/clock_trial.mk
include flow/flow.mk

# The hand-off views come from the final layout, that of the ECO stage on
# the routed database, with the chains of the base flow.
VIEWS_RESULTS ?= $(E)
VIEWS_CHAINS ?= $(R)/scan_chains.json
include flow/views.mk

# The chain description goes with the views.
views: $(VIEWS_DIR)/scan_chains.json

$(VIEWS_DIR)/scan_chains.json: $(VIEWS_CHAINS)
	mkdir -p $(VIEWS_DIR)
	cp $< $@

# Equivalence of the placed netlist with the RTL
PLACED_ODB = $(R)/3_place.odb
include tools/equivalence.mk

.PHONY: all cases cases-check model-test bench lock bench-long signoff-early place-checks place-checks-negative equivalence-negative \
  layout-checks scan-checks hold-area hold-area-negative four-state four-state-gate scan-shift scan-capture \
  scan-capture-negative input-faults ir-bist views-check views-check-negative integration-tables negative-checks \
  gds-inside gds-inside-negative spare-checks spare-checks-negative spare-use-negative idcode-ties-negative decap-capacitance \
  base-compare base-compare-negative port-compare port-compare-negative ring-skew ring-skew-negative ci checks signoff

all: gds eco views pictures

# Reference model and generated cases

cases:
	python3 model/make_cases.py --out tests/cases

cases-check:
	python3 model/make_cases.py --check --out tests/cases

model-test:
	python3 -m pytest -q -p no:cacheprovider model/test_model.py

# Testbench, coverage and mutants on the RTL

bench:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_bench

lock:
	signoff run $(CONFIG) --only lock,design --out $(BUILD)/signoff_lock

# Full fields of the cases that the seven bench runs leave out for time
LONG_CASES = vpan flat candidates_off zoom cut
STDCELL_VERILOG = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
BENCH_DESIGN = design.json
BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(BENCH_DESIGN)"))["bench"]["files"]))')
BENCH_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(BENCH_DESIGN)"))["files"]))')
BENCH_PACKAGE = $(filter %/me_sram_test_pkg.sv,$(BENCH_FILES))

bench-long:
	mkdir -p $(CHECK_OUT)/bench_long
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
	  -j $(NUM_CORES) --top-module me_tb --Mdir $(CHECK_OUT)/bench_long -o bench -Wno-SPECIFYIGN \
	  -v $(STDCELL_VERILOG)/sg13g2_udp.v -v $(STDCELL_VERILOG)/sg13g2_stdcell.v \
	  $(BENCH_PACKAGE) tb/sram_models/*.sv $(BENCH_RTL) $(filter-out $(BENCH_PACKAGE),$(BENCH_FILES)) \
	  > $(CHECK_OUT)/bench_long/build.log 2>&1 || (tail -20 $(CHECK_OUT)/bench_long/build.log; exit 1)
	for name in $(LONG_CASES); do \
	  $(CHECK_OUT)/bench_long/bench +test=case +case=$$name +period_ns=8.333 > $(CHECK_OUT)/bench_long/$$name.log 2>&1; \
	  grep -qx "BENCH PASS" $(CHECK_OUT)/bench_long/$$name.log && ! grep -q "BENCH FAIL" $(CHECK_OUT)/bench_long/$$name.log \
	    || { echo "bench-long: $$name FAILED"; exit 1; }; \
	  echo "bench-long: $$name passes"; \
	done

# Placed design: legal macros, supplies, constraints, taps, spare clusters and
# the IDCODE tie bank. The spare flops' clock slots wait for the final layout,
# because the placed one has no clock tree yet.

PLACE_CHECK_ENV = $(LEF_ENV) STAGE_DEF=$(R)/3_place.def

place-checks: $(R)/3_place.def
	$(PLACE_CHECK_ENV) $(PNR_RUN) flow/place_checks.tcl
	python3 scripts/check_layout.py $(R)/3_place.def --config flow/config.mk --utilization 48 56
	python3 scripts/pending_gate.py check_scan -- \
	  python3 scripts/check_scan.py $(R)/3_place.def --description $(R)/scan_chains.json --scan-enable-fanout 1000
	python3 scripts/check_spares.py $(R)/3_place.def --clusters $(SPARE_CLUSTERS) --no-clock-slots
	python3 scripts/check_idcode_ties.py $(R)/3_place.def --value $(IDCODE_VALUE)

# The same check must fail on a copy with one macro moved onto another.
place-checks-negative: $(R)/3_place.def
	mkdir -p $(BUILD)/negative
	python3 scripts/move_macro.py $(R)/3_place.def $(BUILD)/negative/3_place_overlap.def
	! $(LEF_ENV) STAGE_DEF=$(BUILD)/negative/3_place_overlap.def $(PNR_RUN) flow/place_checks.tcl

# The check must find the altered copy different (exit 1), not merely fail.
equivalence-negative:
	mkdir -p $(BUILD)
	-$(MAKE) --no-print-directory equivalence-altered > $(BUILD)/equivalence_altered.log 2>&1
	tail -3 $(BUILD)/equivalence_altered.log
	grep -q "^altered: exit 1 " $(BUILD)/equivalence_altered.log

signoff-early: $(R)/3_place.def
	signoff run $(CONFIG) --early $(R)/3_place.def --out $(BUILD)/signoff_early

# The project's own checks on the final layout

FINAL = $(E)
CHAINS = $(R)/scan_chains.json
CHECK_OUT = $(BUILD)

layout-checks: $(FINAL)/6_final.def
	python3 scripts/check_layout.py $(FINAL)/6_final.def --config flow/config.mk

scan-checks: $(FINAL)/6_final.def
	python3 scripts/pending_gate.py check_scan -- \
	  python3 scripts/check_scan.py $(FINAL)/6_final.def --description $(CHAINS) --spare-use $(SPARE_USE)

four-state:
	BUILD_DIR=$(CHECK_OUT)/four_state_reset scripts/four_state_reset.sh

four-state-gate: $(FINAL)/6_final.v
	BUILD_DIR=$(CHECK_OUT)/four_state_reset scripts/four_state_reset.sh --netlist $(FINAL)/6_final.v

# Every output of the block, cycle by cycle over every bench run, against the
# RTL of release 1.3 (commit PORT_BASE), its IDCODE value set to the working one
PORT_BASE ?= 29eae9e

# Runs in which the working RTL differs from release 1.3 by design. bist: the
# run level rises on the falling TCK edge in Update-DR, half a TCK period
# before release 1.3's, so the function is held earlier at every BIST start,
# and release 1.3 takes words past the twelfth cycle at a slow TCK. scan:
# release 1.3's assertions stop the simulation in scan. update_at_reset: a
# ring update that meets the end of a core reset now holds the field start
# for its copy, where release 1.3 started the field at the sixth edge.
PORT_DIFFER = bist scan update_at_reset

port-compare:
	BASE=$(PORT_BASE) PORT_DIFFER="$(PORT_DIFFER)" BUILD_DIR=$(CHECK_OUT)/port_compare scripts/port_compare.sh

# The comparison must fail on a copy of me_out.sv whose mdl_data falls to 0
# after a model's last word, which the bench does not see: every run still
# passes the bench, and at least one shows a difference.
NEGATIVE_PORTS = $(CHECK_OUT)/negative/port_compare

port-compare-negative:
	mkdir -p $(NEGATIVE_PORTS)
	sed 's/mdl_data <= next_word;/mdl_data <= word == 3'"'"'d6 ? 32'"'"'d0 : next_word;/' rtl/me_out.sv > $(NEGATIVE_PORTS)/me_out.sv
	! cmp -s rtl/me_out.sv $(NEGATIVE_PORTS)/me_out.sv
	! BASE=$(PORT_BASE) PORT_DIFFER="$(PORT_DIFFER)" BUILD_DIR=$(NEGATIVE_PORTS) scripts/port_compare.sh --swap $(NEGATIVE_PORTS)/me_out.sv \
	  > $(NEGATIVE_PORTS)/check.log
	grep -e "port_compare:" -e "PORT COMPARE" $(NEGATIVE_PORTS)/check.log
	grep -q ": DIFFERENT in cycles " $(NEGATIVE_PORTS)/check.log
	! grep -q -e " run failed" -e " build failed" $(NEGATIVE_PORTS)/check.log

scan-shift: $(FINAL)/6_final.v
	scripts/scan_shift_sim $(FINAL)/6_final.v --description $(CHAINS) \
	  --build $(CHECK_OUT)/scan_shift_sim --simulator "$(SCAN_SIMULATOR)"

scan-capture: $(FINAL)/6_final.v
	scripts/scan_capture_sim $(FINAL)/6_final.v --description $(CHAINS) \
	  --build $(CHECK_OUT)/scan_capture_sim --simulator "$(SCAN_SIMULATOR)"

# The capture test must fail on a copy with one data pin cut from its parity
# tree, and only on that pin's observe register.
scan-capture-negative: $(FINAL)/6_final.v
	scripts/scan_capture_negative $(FINAL)/6_final.v --description $(CHAINS) \
	  --build $(CHECK_OUT)/negative/scan_capture --simulator "$(SCAN_SIMULATOR)"

# Stuck-at faults in the cones of the data inputs that scan blocks and of the wrapped handshakes
input-faults: $(FINAL)/6_final.v
	mkdir -p $(CHECK_OUT)
	python3 scripts/count_input_faults.py $(FINAL)/6_final.v --json $(CHECK_OUT)/input_faults.json \
	  $(foreach cell,$(SRAM_CELLS),--liberty $(SRAM_DIR)/lib/$(cell)_typ_1p20V_25C.lib)

hold-area: $(FINAL)/6_final.def
	python3 scripts/check_hold_area.py $(FINAL)/6_final.def

# The same check must fail when the limit is set below the layout's share.
hold-area-negative: $(FINAL)/6_final.def
	! python3 scripts/check_hold_area.py $(FINAL)/6_final.def --limit 1

# Every layer of the final GDS within the die of the final DEF
KLAYOUT_LAYERS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
GDS_INSIDE = python3 scripts/check_gds_inside.py --def $(FINAL)/6_final.def --layer-names $(KLAYOUT_LAYERS)

gds-inside: $(FINAL)/6_final.gds $(FINAL)/6_final.def
	$(GDS_INSIDE) $(FINAL)/6_final.gds

# The same check must fail on a copy with a Metal1 box 1 um past the east edge.
NEGATIVE_GDS = $(CHECK_OUT)/negative/gds_inside

gds-inside-negative: $(FINAL)/6_final.gds $(FINAL)/6_final.def
	mkdir -p $(NEGATIVE_GDS)
	python3 scripts/make_gds_outside_copy.py $(FINAL)/6_final.gds $(NEGATIVE_GDS)/6_final.gds --def $(FINAL)/6_final.def
	! $(GDS_INSIDE) $(NEGATIVE_GDS)/6_final.gds > $(NEGATIVE_GDS)/check.log
	grep -e "error:" -e "check_gds_inside:" $(NEGATIVE_GDS)/check.log
	grep -qF "8/0 Metal1.drawing reaches 1.000 um past the east edge, 1 shape, in $(DESIGN) (1)" $(NEGATIVE_GDS)/check.log

# Spare clusters (mix, tie nets, scan, reach, area share and clock slots)
# and the IDCODE tie bank. Spare cells that a metal-only change has taken
# into the logic are listed in SPARE_USE.
SPARE_CLUSTERS = 122
SPARE_USE = flow/spare_use.txt
IDCODE_VALUE = 0x54D45001

spare-checks: $(FINAL)/6_final.def
	python3 scripts/check_spares.py $(FINAL)/6_final.def --clusters $(SPARE_CLUSTERS) --spare-use $(SPARE_USE)
	python3 scripts/check_idcode_ties.py $(FINAL)/6_final.def --value $(IDCODE_VALUE)

# The same checks must fail on a copy without cluster 007, with an input of
# cluster 003 left open, the SCD of spare_011_flop on the tie net of cluster
# 012 and spare_005_mux placed but not FIXED, and on the layout itself under
# a smaller radius, area bar and clock slot radius. The negatives read an
# empty list of spare cells in use, so that a later entry in SPARE_USE
# changes none of them.
NEGATIVE_SPARES = $(CHECK_OUT)/negative/spares
NO_SPARE_USE = --spare-use /dev/null

spare-checks-negative: $(FINAL)/6_final.def
	mkdir -p $(NEGATIVE_SPARES)
	awk '/^ *- spare_007_/ {skip = 1} !skip {print} skip && /;[ \t]*$$/ {skip = 0}' $(FINAL)/6_final.def \
	  | sed -e 's/ ( spare_003_nand_a A )//' -e 's/ ( spare_011_flop SCD )//' \
	    -e 's/^\( *- spare_012_tie_lo\) /\1 ( spare_011_flop SCD ) /' \
	    -e '/^ *- spare_005_mux /s/+ FIXED /+ PLACED /' > $(NEGATIVE_SPARES)/6_final.def
	! python3 scripts/check_spares.py $(NEGATIVE_SPARES)/6_final.def $(NO_SPARE_USE) > $(NEGATIVE_SPARES)/check.log
	! python3 scripts/check_spares.py $(FINAL)/6_final.def $(NO_SPARE_USE) --radius 100 --max-share 1 \
	  --clock-slot-radius 10 >> $(NEGATIVE_SPARES)/check.log
	! python3 scripts/check_scan.py $(NEGATIVE_SPARES)/6_final.def $(NO_SPARE_USE) > $(NEGATIVE_SPARES)/check_scan.log
	grep -h -e "error:" -e "check_spares:" -e "check_scan:" $(NEGATIVE_SPARES)/check.log $(NEGATIVE_SPARES)/check_scan.log
	grep -qE "clusters missing from the numbering 000 to [0-9]{3}: spare_007" $(NEGATIVE_SPARES)/check.log
	grep -qF "spare_003_nand_a A is on no net, not on spare_003_tie_lo" $(NEGATIVE_SPARES)/check.log
	grep -qF "spare_011_flop SCD is on spare_012_tie_lo, not on spare_011_tie_lo" $(NEGATIVE_SPARES)/check.log
	grep -qF "spare flops with SCD, SCE or CLK off their tie net" $(NEGATIVE_SPARES)/check.log
	grep -qF "spare cells not FIXED (FIRM), such as spare_005_mux (PLACED)" $(NEGATIVE_SPARES)/check.log
	grep -qF "standard cells farther than 100 um from every cluster centre" $(NEGATIVE_SPARES)/check.log
	grep -qF "of the standard cell area, over 1%" $(NEGATIVE_SPARES)/check.log
	grep -qF "spare flops without a clk leaf of fewer than 8 sinks within 10 um" $(NEGATIVE_SPARES)/check.log
	grep -qF "spare flop spare_011_flop: SCD is on spare_012_tie_lo, not on spare_011_tie_lo" $(NEGATIVE_SPARES)/check_scan.log

# A copy with spare_011_flop stitched into the nearest chain link passes the
# scan check when the list of spare cells in use names it and fails when the
# list is empty. check_spares then finds no fault of that flop, though its
# reach may fail because the cluster in use is left out of it.
NEGATIVE_SPARE_USE = $(CHECK_OUT)/negative/spare_use

spare-use-negative: $(FINAL)/6_final.def
	mkdir -p $(NEGATIVE_SPARE_USE)
	python3 scripts/make_spare_chain_copy.py $(FINAL)/6_final.def $(NEGATIVE_SPARE_USE)/6_final.def --flop spare_011_flop
	echo spare_011_flop > $(NEGATIVE_SPARE_USE)/spare_use.txt
	python3 scripts/check_scan.py $(NEGATIVE_SPARE_USE)/6_final.def --spare-use $(NEGATIVE_SPARE_USE)/spare_use.txt \
	  > $(NEGATIVE_SPARE_USE)/check_scan_listed.log
	! python3 scripts/check_scan.py $(NEGATIVE_SPARE_USE)/6_final.def $(NO_SPARE_USE) \
	  > $(NEGATIVE_SPARE_USE)/check_scan.log
	-python3 scripts/check_spares.py $(NEGATIVE_SPARE_USE)/6_final.def --spare-use $(NEGATIVE_SPARE_USE)/spare_use.txt \
	  > $(NEGATIVE_SPARE_USE)/check_spares_listed.log
	! python3 scripts/check_spares.py $(NEGATIVE_SPARE_USE)/6_final.def $(NO_SPARE_USE) \
	  > $(NEGATIVE_SPARE_USE)/check_spares.log
	tail -1 $(NEGATIVE_SPARE_USE)/check_scan_listed.log
	grep -h -e "error:" -e "check_spares:" -e "check_scan:" $(NEGATIVE_SPARE_USE)/check_scan.log \
	  $(NEGATIVE_SPARE_USE)/check_spares_listed.log $(NEGATIVE_SPARE_USE)/check_spares.log
	grep -qF "spare flops in use 1 (1 on chains, counted as scan flops)" $(NEGATIVE_SPARE_USE)/check_scan_listed.log
	grep -qF "spare flop spare_011_flop is on the chain" $(NEGATIVE_SPARE_USE)/check_scan.log
	grep -qF "cells in use 1 in 1 clusters" $(NEGATIVE_SPARE_USE)/check_spares_listed.log
	! grep -q "error: .*spare_011_" $(NEGATIVE_SPARE_USE)/check_spares_listed.log
	grep -qF "spare_011_flop Q (output) is on spare_011_flop_scan, expected open" $(NEGATIVE_SPARE_USE)/check_spares.log

# The IDCODE check must fail on a copy with two faults that follow the
# expected value: the wire of its lowest 1 bit moved to the low cell of the
# pair, and the open cell of its lowest 0 bit moved 100 um north and no
# longer FIXED. The copy's maker writes the messages that the check must
# print. $(call idcode_negative,DEF,VALUE,FOLDER)
define idcode_negative
	mkdir -p $(3)
	python3 scripts/make_idcode_copy.py $(1) $(3)/6_final.def --value $(2) --messages $(3)/messages.txt
	! python3 scripts/check_idcode_ties.py $(3)/6_final.def --value $(2) > $(3)/check.log
	grep -e "error:" -e "check_idcode_ties:" $(3)/check.log
	while read -r message; do \
	  grep -qF "$$message" $(3)/check.log || { echo "not reported: $$message"; exit 1; }; \
	done < $(3)/messages.txt
endef

idcode-ties-negative: $(FINAL)/6_final.def
	$(call idcode_negative,$(FINAL)/6_final.def,$(IDCODE_VALUE),$(CHECK_OUT)/negative/idcode_ties)

# The fixed frame of the layout (die, tracks, macros, pins, supply straps and
# vias, rails and the view LEF) against release 1.0. Its frame file was
# written once from the release build by compare_base.py --write-frame; the
# rails may be one site shorter at the west and east die edges.
FRAME_REFERENCE ?= tests/cases/frame_release_1_0.json
BASE_COMPARE = python3 scripts/compare_base.py --edge-cut 0.48

base-compare: $(FINAL)/6_final.def $(VIEWS_DIR)/$(DESIGN).lef
	$(BASE_COMPARE) $(FRAME_REFERENCE) $(FINAL)/6_final.def --lef $(VIEWS_DIR)/$(DESIGN).lef

# The same comparison must fail on a copy of the final DEF with the pin
# pt_in[0] moved 1 mm north and a rail in mid-core removed.
NEGATIVE_BASE = $(CHECK_OUT)/negative/base_compare

base-compare-negative: $(FINAL)/6_final.def $(VIEWS_DIR)/$(DESIGN).lef
	mkdir -p $(NEGATIVE_BASE)
	sed -e '/^    - pt_in\[0\] + NET/,/;/s/+ \(FIXED\|PLACED\) ( \([0-9]*\) \([0-9]*\) )/+ \1 ( \2 1\3 )/' \
	  -e '0,/NEW Metal1 440 + SHAPE FOLLOWPIN ( 1982880 /{/NEW Metal1 440 + SHAPE FOLLOWPIN ( 1982880 /d}' \
	  $(FINAL)/6_final.def > $(NEGATIVE_BASE)/6_final.def
	! $(BASE_COMPARE) $(FRAME_REFERENCE) $(NEGATIVE_BASE)/6_final.def --lef $(VIEWS_DIR)/$(DESIGN).lef \
	  > $(NEGATIVE_BASE)/check.log
	cat $(NEGATIVE_BASE)/check.log
	grep -q "pins    525 items in the reference, 525 here, DIFFERENT" $(NEGATIVE_BASE)/check.log
	grep -q "rail expected but missing" $(NEGATIVE_BASE)/check.log

# Capacitance of the decap cells (typical corner), per cell and on the final layout
decap-capacitance: $(FINAL)/6_final.def
	mkdir -p $(CHECK_OUT)
	scripts/decap_capacitance.sh $(FINAL)/6_final.def | tee $(CHECK_OUT)/decap_capacitance.txt

# Picture and table of the clock gates and their copies against their
# leaves and registers, from the final DEF (doc/images/clock_gates.png is a
# copy of the picture)
.PHONY: clock-gate-view
clock-gate-view: $(FINAL)/6_final.def
	mkdir -p $(IMAGE_DIR) $(CHECK_OUT)
	python3 scripts/clock_gate_view.py $(FINAL)/6_final.def --png $(IMAGE_DIR)/clock_gates.png \
	  --table $(CHECK_OUT)/clock_gates.txt

# Placed instances by class and cell area, beside the synthesized netlist's counts
.PHONY: census
census: $(FINAL)/6_final.def $(BLOCK_NETLIST)
	mkdir -p $(BUILD)
	python3 scripts/cell_census.py $(FINAL)/6_final.def --netlist $(BLOCK_NETLIST) --json $(BUILD)/census.json \
	  > $(BUILD)/census.txt
	cat $(BUILD)/census.txt

ir-bist: $(FINAL)/6_final.def
	IR_DEF=$(FINAL)/6_final.def IR_OUT_DIR=$(CHECK_OUT)/ir_bist $(PNR_RUN) scripts/ir_bist.tcl

# Hand-off views against the netlist, the floorplan and the limits, as built by make views
VIEWS_CHECK = python3 scripts/check_views.py --design $(DESIGN) --corners "$(VIEWS_CORNERS)" --modes "$(VIEWS_MODES)" \
  --tech-lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef --layer-map $(PLATFORM_DIR)/sg13g2.map

views-check:
	$(VIEWS_CHECK) $(VIEWS_DIR)

# The same check must fail on a copy of the views with a pin on the wrong
# layer, TopMetal1 left open and TopMetal2 closed, a budget without its
# reference, a missing SDC and a Liberty pin renamed, and name each fault.
NEGATIVE_VIEWS = $(CHECK_OUT)/negative/views
SLOW_VIEWS_LIB = $(DESIGN)_$(firstword $(VIEWS_CORNERS)).lib

views-check-negative:
	rm -rf $(NEGATIVE_VIEWS)
	mkdir -p $(NEGATIVE_VIEWS)
	ln -s $(VIEWS_DIR)/* $(NEGATIVE_VIEWS)/
	rm $(addprefix $(NEGATIVE_VIEWS)/,$(DESIGN).lef func.sdc capture.sdc $(SLOW_VIEWS_LIB))
	sed -e '/^  PIN ring_in$$/,/^  END ring_in$$/s/LAYER Metal2/LAYER Metal4/' \
	  -e 's/^    LAYER TopMetal1 ;$$/    LAYER TopMetal2 ;/' $(VIEWS_DIR)/$(DESIGN).lef > $(NEGATIVE_VIEWS)/$(DESIGN).lef
	sed -e '/{pt_in\[7\]}/s/ -reference_pin \[get_pins {[^}]*}\]//' $(VIEWS_DIR)/func.sdc > $(NEGATIVE_VIEWS)/func.sdc
	sed -e 's/pin("tap_tms")/pin("tap_tmz")/' $(VIEWS_DIR)/$(SLOW_VIEWS_LIB) > $(NEGATIVE_VIEWS)/$(SLOW_VIEWS_LIB)
	! $(VIEWS_CHECK) $(NEGATIVE_VIEWS) > $(NEGATIVE_VIEWS)/check.log
	grep -e "error:" -e "check_views:" $(NEGATIVE_VIEWS)/check.log
	grep -qF "LEF pin ring_in is on Metal4" $(NEGATIVE_VIEWS)/check.log
	grep -qF "leave part of TopMetal1 open" $(NEGATIVE_VIEWS)/check.log
	grep -qF "shapes on TopMetal2" $(NEGATIVE_VIEWS)/check.log
	grep -qF "pt_in[7] counts from the mean arrival, but names no reference" $(NEGATIVE_VIEWS)/check.log
	grep -qF "capture.sdc is missing" $(NEGATIVE_VIEWS)/check.log
	grep -qF "$(SLOW_VIEWS_LIB): no pin tap_tms" $(NEGATIVE_VIEWS)/check.log

# Tables for the integration notes, after sign-off and the IR check at BIST
# power of the final layout
integration-tables:
	python3 scripts/write_integration_tables.py --def $(VIEWS_RESULTS)/6_final.def \
	  --insertion $(VIEWS_DIR)/insertion_delay.rpt --ir-report $(CHECK_OUT)/ir_bist/ir_bist.rpt \
	  --power-report $(BUILD)/signoff/$(DESIGN)/report.json \
	  --typical-corner $(filter typ_%,$(VIEWS_CORNERS)) --output doc/generated/integration_tables.rst

# Function power of a sign-off run by unit and by kind, with the SRAM
# accesses of its workload
POWER_RUN ?= $(BUILD)/signoff/$(DESIGN)
POWER_RUN_NAME ?= the-run
POWER_BREAKDOWN = python3 scripts/power_breakdown.py --liberty $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib

# A baseline breakdown of the same workload, for tables of the run beside
# it, such as POWER_BASELINE=doc/generated/power_breakdown_s15.json, that of
# the baseline run s15.
POWER_BASELINE ?=
BASELINE_BREAKDOWN = doc/generated/power_breakdown_s15.json

.PHONY: power-breakdown power-breakdown-negative
power-breakdown:
	$(POWER_BREAKDOWN) $(POWER_RUN) --run $(POWER_RUN_NAME) --out $(BUILD)/power_breakdown \
	  $(if $(POWER_BASELINE),--baseline $(POWER_BASELINE))

# The breakdown must fail on copies of the run with the leakage of
# u_ref_bank0's macro times 1000, an instance line cut short, the activity
# of u_hist_bank's A_WEN left out, the first unnamed cell taken out of the
# netlist, that cell's statement broken, and the read energy of A_CLK left
# out of macro0.lib, and on the run beside copies of the s15 baseline with
# its workload_ns 1% longer and with its clock_cycles left out. Each copy of
# the run links the run's files and replaces one of them.
# $(call power_copy,FOLDER,FILE)
NEGATIVE_POWER = $(BUILD)/negative/power_breakdown
POWER_FILES = report.json power/instances.tsv activity/activity.tcl activity/run.log layout/final.v \
  power/macro0.lib power/macro1.lib

define power_copy
	mkdir -p $(1)/power $(1)/activity $(1)/layout
	for file in $(filter-out $(2),$(POWER_FILES)); do ln -s $(abspath $(POWER_RUN))/$$file $(1)/$$file; done
endef

power-breakdown-negative:
	rm -rf $(NEGATIVE_POWER)
	$(call power_copy,$(NEGATIVE_POWER)/leakage,power/instances.tsv)
	awk -F '\t' -v OFS='\t' '$$1 == "u_ref_bank0.u_macro" {$$5 = $$5 * 1000} {print}' \
	  $(POWER_RUN)/power/instances.tsv > $(NEGATIVE_POWER)/leakage/power/instances.tsv
	$(call power_copy,$(NEGATIVE_POWER)/truncated,power/instances.tsv)
	awk 'NR == 1000 {sub(/\t[^\t]*\t[^\t]*$$/, "")} {print}' \
	  $(POWER_RUN)/power/instances.tsv > $(NEGATIVE_POWER)/truncated/power/instances.tsv
	$(call power_copy,$(NEGATIVE_POWER)/activity,activity/activity.tcl)
	grep -vF 'u_hist_bank.u_macro.A_WEN)' $(POWER_RUN)/activity/activity.tcl \
	  > $(NEGATIVE_POWER)/activity/activity/activity.tcl
	$(call power_copy,$(NEGATIVE_POWER)/netlist,layout/final.v)
	awk -v found=$(NEGATIVE_POWER)/netlist.cell \
	  'skip {skip = !/;[[:space:]]*$$/; next} \
	   !cut && $$2 ~ /^_[0-9]+_$$/ {cut = $$2; print cut > found; skip = !/;[[:space:]]*$$/; next} {print}' \
	  $(POWER_RUN)/layout/final.v > $(NEGATIVE_POWER)/netlist/layout/final.v
	$(call power_copy,$(NEGATIVE_POWER)/syntax,layout/final.v)
	awk -v found=$(NEGATIVE_POWER)/syntax.line \
	  '!done && $$2 ~ /^_[0-9]+_$$/ {sub(/ \(/, " ["); done = 1; print NR > found} {print}' \
	  $(POWER_RUN)/layout/final.v > $(NEGATIVE_POWER)/syntax/layout/final.v
	$(call power_copy,$(NEGATIVE_POWER)/liberty,power/macro0.lib)
	awk 'held != "" && /"A_MEN +& +!A_WEN +& +A_REN"/ {depth = 1; held = ""; next} \
	     held != "" {print held; held = ""} \
	     depth > 0 {depth += gsub(/\{/, "{") - gsub(/\}/, "}"); next} \
	     /internal_power *\( *\) *\{/ {held = $$0; next} {print}' \
	  $(POWER_RUN)/power/macro0.lib > $(NEGATIVE_POWER)/liberty/power/macro0.lib
	for copy in leakage truncated activity netlist syntax liberty; do \
	  ! $(POWER_BREAKDOWN) $(NEGATIVE_POWER)/$$copy --run $$copy --out $(NEGATIVE_POWER)/$$copy/out \
	    > $(NEGATIVE_POWER)/$$copy.log || { echo "power-breakdown-negative: the $$copy copy passes"; exit 1; }; \
	  tail -1 $(NEGATIVE_POWER)/$$copy.log; \
	done
	grep -qF "leakage sum over instances.tsv" $(NEGATIVE_POWER)/leakage.log
	grep -qF "differs from report.json's leakage_power_mw" $(NEGATIVE_POWER)/leakage.log
	grep -qF "instances.tsv line 1000 does not parse: 4 fields, expected 6" $(NEGATIVE_POWER)/truncated.log
	grep -qF "no activity for u_hist_bank.u_macro.A_WEN" $(NEGATIVE_POWER)/activity.log
	grep -qF "layout/final.v lacks $$(cat $(NEGATIVE_POWER)/netlist.cell) (" $(NEGATIVE_POWER)/netlist.log
	grep -qF "layout/final.v line $$(cat $(NEGATIVE_POWER)/syntax.line) does not parse" $(NEGATIVE_POWER)/syntax.log
	grep -qF "A_CLK has no internal power for a read" $(NEGATIVE_POWER)/liberty.log
	awk '$$1 == "\"workload_ns\":" {sub(/[0-9.]+/, sprintf("%.3f", $$2 * 1.01))} {print}' \
	  $(BASELINE_BREAKDOWN) > $(NEGATIVE_POWER)/workload.json
	grep -v '^ *"clock_cycles":' $(BASELINE_BREAKDOWN) > $(NEGATIVE_POWER)/cycles.json
	for copy in workload cycles; do \
	  ! $(POWER_BREAKDOWN) $(POWER_RUN) --run $$copy --baseline $(NEGATIVE_POWER)/$$copy.json \
	    --out $(NEGATIVE_POWER)/$$copy > $(NEGATIVE_POWER)/$$copy.log \
	    || { echo "power-breakdown-negative: the $$copy baseline passes"; exit 1; }; \
	  tail -1 $(NEGATIVE_POWER)/$$copy.log; \
	done
	grep -qF "workload.json (run s15) has workload_ns" $(NEGATIVE_POWER)/workload.log
	grep -qF "so the two runs are not of one workload" $(NEGATIVE_POWER)/workload.log
	grep -qF "cycles.json has no clock_cycles" $(NEGATIVE_POWER)/cycles.log

# Own estimate of the workload's energy, with each SRAM access at the
# Liberty's energy for its state and the rest of the sign-off figure kept:
# at most 85% of the baseline's 1,967,099 nJ (sign-off run s15).
OWN_ENERGY_MAX_NJ = 1672034

.PHONY: energy-check energy-check-negative
energy-check:
	python3 scripts/pending_gate.py energy-check -- $(POWER_BREAKDOWN) $(POWER_RUN) --run $(POWER_RUN_NAME) --out $(BUILD)/power_breakdown \
	  --own-energy-max $(OWN_ENERGY_MAX_NJ)

# The check must fail on a copy of the run in which every macro is enabled
# and read in every cycle.
energy-check-negative:
	rm -rf $(NEGATIVE_POWER)/energy
	$(call power_copy,$(NEGATIVE_POWER)/energy,activity/activity.tcl)
	awk 'NR == FNR {if (index($$0, "::so::activity(clk)")) {rate = $$3; sub(/^\{/, "", rate)} next} \
	     /::so::activity\(u_[a-z]+_bank[0-9]*\.u_macro\.A_(CLK|MEN|REN|WEN)\)/ { \
	       pin = $$2; sub(/.*\.A_/, "", pin); sub(/\).*/, "", pin); \
	       duty = pin == "CLK" ? 0.5 : (pin == "WEN" ? 0 : 1); \
	       $$3 = "{" (pin == "CLK" ? rate : 0); $$4 = duty "}"} {print}' \
	  $(POWER_RUN)/activity/activity.tcl $(POWER_RUN)/activity/activity.tcl \
	  > $(NEGATIVE_POWER)/energy/activity/activity.tcl
	! $(POWER_BREAKDOWN) $(NEGATIVE_POWER)/energy --run energy --out $(NEGATIVE_POWER)/energy/out \
	  --own-energy-max $(OWN_ENERGY_MAX_NJ) > $(NEGATIVE_POWER)/energy.log \
	  || { echo "energy-check-negative: the copy passes"; exit 1; }
	tail -1 $(NEGATIVE_POWER)/energy.log
	grep -qF "nJ, over its bound of" $(NEGATIVE_POWER)/energy.log

negative-checks:
	BUILD_DIR=$(BUILD) python3 scripts/negative_checks.py

# The settings crossing at the end of a core reset, with the held word's bits
# and the update toggle read through unequal delays (tb/me_ring_skew_tb.sv)
ring-skew:
	BUILD_DIR=$(CHECK_OUT)/ring_skew scripts/ring_skew.sh

# It must fail where the core reset copies the held word up to its last edge.
NEGATIVE_RING = $(CHECK_OUT)/negative/ring_skew

ring-skew-negative:
	mkdir -p $(NEGATIVE_RING)
	sed 's/(core_rst \&\& core_rst_next)/core_rst/' rtl/me_ring.sv > $(NEGATIVE_RING)/me_ring.sv
	! cmp -s rtl/me_ring.sv $(NEGATIVE_RING)/me_ring.sv
	! BUILD_DIR=$(NEGATIVE_RING) scripts/ring_skew.sh --swap $(NEGATIVE_RING)/me_ring.sv > $(NEGATIVE_RING)/check.log
	grep -e ": FAIL" -e "RING SKEW" $(NEGATIVE_RING)/check.log
	grep -q "neither A" $(NEGATIVE_RING)/check.log

# The survivors of the mutant check written by hand into copies of the RTL:
# the one with a test must fail it, the others must pass every bench run
# (about 10 minutes, so not in CI).
.PHONY: hand-mutants
hand-mutants:
	BUILD_DIR=$(BUILD)/hand_mutants scripts/hand_mutants.sh

# CI: each step runs, and the last line counts them

# Lock, design, bench, coverage and mutants on the sources; the ports cycle by
# cycle against the baseline RTL; the flow through placement with its checks,
# equivalence of the placed netlist and the early sign-off run on it.
CI_STEPS = model-test cases-check negative-checks bench port-compare port-compare-negative ring-skew ring-skew-negative \
  place place-checks \
  place-checks-negative equivalence equivalence-negative signoff-early

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "=== $$step FAILED"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Whole sign-off from a clean checkout

# Own checks on the final layout and its hand-off views
# The energy checks read the power check's output of the sign-off run in
# $(POWER_RUN), so that run must have ended first, and the clock figures read
# the breakdown that the energy check writes.
# The committed text views are compared last, since a new layout changes them.
LAYOUT_CHECKS = bench-long layout-checks scan-checks hold-area hold-area-negative four-state four-state-gate \
  scan-shift scan-capture scan-capture-negative input-faults ir-bist views-check views-check-negative \
  gds-inside gds-inside-negative spare-checks spare-checks-negative spare-use-negative \
  idcode-ties-negative base-compare base-compare-negative decap-capacitance port-compare port-compare-negative \
  text-views-check
ENERGY_CHECKS = energy-check energy-check-negative
CLOCK_CHECKS = clock-figures clock-figures-negative

.PHONY: layout-own-checks
layout-own-checks: $(LAYOUT_CHECKS)
checks: $(LAYOUT_CHECKS) $(ENERGY_CHECKS) $(CLOCK_CHECKS)

# SIGNOFF_FLAGS=--record renews runs/signoff.csv from this run.
SIGNOFF_FLAGS ?=

# The sign-off run (about 90 minutes and 10 GB) and the own checks run side
# by side; each prints its log when it ends.
signoff: all
	mkdir -p $(BUILD)/signoff
	@( signoff run $(CONFIG) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(DESIGN) > $(BUILD)/signoff/$(DESIGN).log 2>&1; \
	  status=$$?; cat $(BUILD)/signoff/$(DESIGN).log; exit $$status ) & run=$$!; \
	( $(MAKE) --no-print-directory layout-own-checks; status=$$?; echo "own checks: exit $$status"; exit $$status ) \
	  > $(BUILD)/signoff/checks.log 2>&1 & checks=$$!; \
	failed=0; wait $$run || failed=1; wait $$checks || failed=1; tail -40 $(BUILD)/signoff/checks.log; \
	$(MAKE) --no-print-directory $(ENERGY_CHECKS) > $(BUILD)/signoff/energy.log 2>&1 || failed=1; \
	grep -E "power_breakdown: (PASS|FAIL)|energy-check" $(BUILD)/signoff/energy.log; \
	$(MAKE) --no-print-directory $(CLOCK_CHECKS) > $(BUILD)/signoff/clock.log 2>&1 || failed=1; \
	sed -n '/^clock figures of/,/^clock_figures: /p' $(BUILD)/signoff/clock.log | grep -v '^     *[0-9]* clkbuf'; \
	grep -E "^clock_figures: |^make.*Error" $(BUILD)/signoff/clock.log; \
	test $$failed -eq 0

# Text views of the scan chains and the BIST, from the final layout
include flow/text_views.mk
include flow/clock_figures.mk
include flow/clock_plan.mk

