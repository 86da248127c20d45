# Figures of the clk tree on the final layout (fragment for the project Makefile)

# Arrival and cell count come from a timer session on the views' netlist and
# slow SPEF with the function constraints, the port skew from the sign-off
# run, the spare reach from the final DEF and the tree's power from the
# breakdown of the sign-off run. Another layout is measured by pointing the
# inputs and the output folder at it and choosing the parts, for example
#   make clock-figures CLOCK_PARTS="arrival depth spares" CLOCK_VIEWS=DIR/views \
#     CLOCK_DEF=DIR/results/ihp-sg13g2/motion_estimator/eco/6_final.def CLOCK_FIGURES_DIR=OUT
#
# The views' SPEF is the one of the hand-off insertion table. The sign-off
# run's own, CLOCK_SPEF=$(POWER_RUN)/parasitics/slow_1p08V_125C.spef, which
# is extracted with its own via resistances, puts the registers about 30 ps
# earlier.
CLOCK_PARTS ?= arrival skew depth spares power
CLOCK_FIGURES_DIR ?= $(BUILD)/clock_figures
CLOCK_VIEWS ?= $(VIEWS_DIR)
CLOCK_NETLIST ?= $(CLOCK_VIEWS)/$(DESIGN).v
CLOCK_SPEF ?= $(CLOCK_VIEWS)/$(DESIGN)_slow_1p08V_125C.spef
CLOCK_SDC ?= $(CLOCK_VIEWS)/func.sdc
CLOCK_DEF ?= $(FINAL)/6_final.def
CLOCK_SIGNOFF_REPORT ?= $(POWER_RUN)/report.json
CLOCK_POWER_BREAKDOWN ?= $(BUILD)/power_breakdown/power_breakdown.json
CLOCK_CORES ?= 4

# By default the layout is held to the figures of the baseline of revision
# 1.4 (build f11, sign-off run s19), so that a change of the design or the
# flow leaves none of them worse: the clock tree row (9.64 mW, 2,323
# instances), the cells from the port to a register clock pin (at most 32,
# median 28), the mean arrival (2.781 ns), the port-register skew in mode
# func (479 / 297 / 195 ps at the slow, typical and fast corners) and the
# spare flops over 150 um from an ungated leaf with a free slot (54). The
# targets of the clock distribution of revision 1.4 are
#   make clock-figures CLOCK_LIMITS='$(CLOCK_TARGETS) --max-tree-power 9.64'
CLOCK_BASELINE = --max-tree-power 9.64 --max-tree-cells 2323 --max-cells 32 --max-median-cells 28 \
  --max-mean-arrival 2.781 --max-port-skew 0.479 0.297 0.195 --max-far-spares 54
CLOCK_TARGETS = --max-mean-arrival 2.0 --max-port-skew 0.200 --max-cells 14 --max-spare-distance 150
CLOCK_LIMITS ?= $(CLOCK_BASELINE)

CLOCK_TABLES = clock_sinks.tsv clock_cells.tsv clock_timing.txt clock_deepest_timer.txt
CLOCK_TIMING_ENV = $(LEF_ENV) DESIGN_NAME=$(DESIGN) CLOCK_NAME=clk CLOCK_MACRO_CELLS="$(SRAM_CELLS)" \
  CLOCK_LIBERTY="$(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(cell)_slow_1p08V_125C.lib)" \
  CLOCK_NETLIST=$(CLOCK_NETLIST) CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_SDC=$(CLOCK_SDC) CLOCK_FIGURES_DIR=$(CLOCK_FIGURES_DIR)
CLOCK_FIGURES = python3 scripts/clock_figures.py --clock clk --spare-use $(SPARE_USE)

.PHONY: clock-figures clock-figures-negative

clock-figures clock-figures-negative: NUM_CORES = $(CLOCK_CORES)

# The tables of an earlier session are removed first. A session that fails
# leaves none, and the figures then report its error and fail.
clock-figures:
	mkdir -p $(CLOCK_FIGURES_DIR)
	rm -f $(addprefix $(CLOCK_FIGURES_DIR)/,$(CLOCK_TABLES))
	$(if $(filter arrival depth,$(CLOCK_PARTS)),$(CLOCK_TIMING_ENV) $(PNR_RUN) scripts/clock_figures.tcl \
	  > $(CLOCK_FIGURES_DIR)/timing.log 2>&1 || tail -3 $(CLOCK_FIGURES_DIR)/timing.log)
	$(CLOCK_FIGURES) --parts $(CLOCK_PARTS) --timing $(CLOCK_FIGURES_DIR) --signoff-report $(CLOCK_SIGNOFF_REPORT) \
	  --def $(CLOCK_DEF) --power-breakdown $(CLOCK_POWER_BREAKDOWN) --out $(CLOCK_FIGURES_DIR) $(CLOCK_LIMITS)

# Each part must fail with its own message: the timer session on a copy of
# the netlist with the clock pin of its first flip-flop cut; the skew on a
# copy of the sign-off report without its port_skew items; the tree power on
# a copy of the breakdown without the clock tree row; the spare reach with a
# limit on a small layout whose only ungated leaf with room stands far from
# its spare flop; the figures of clock-figures (which must have run) under
# limits that any layout misses, from a copy of their register table with a
# line cut short and from one with no register.
NEGATIVE_CLOCK = $(CHECK_OUT)/negative/clock_figures
MISSED_LIMITS = --max-mean-arrival 0.1 --max-port-skew 0.001 0.001 0.001 --max-cells 1 --max-median-cells 1 \
  --max-spare-distance 1 --max-far-spares 0 --max-tree-power 0.01 --max-tree-cells 1

clock-figures-negative:
	rm -rf $(NEGATIVE_CLOCK)
	mkdir -p $(NEGATIVE_CLOCK)
	awk -v found=$(NEGATIVE_CLOCK)/cut.pin \
	  '/^ *sg13g2_s?df[a-z0-9_]* / {name = $$2; sub(/^\\/, "", name); flop = name !~ /^spare_/} \
	   flop && !cut && /\.CLK\([^)]+\)/ {sub(/\.CLK\([^)]+\)/, ".CLK()"); cut = 1; print name "/CLK" > found} \
	   /;[[:space:]]*$$/ {flop = 0} {print}' $(CLOCK_NETLIST) > $(NEGATIVE_CLOCK)/cut.v
	mkdir -p $(NEGATIVE_CLOCK)/cut
	! $(CLOCK_TIMING_ENV) CLOCK_NETLIST=$(NEGATIVE_CLOCK)/cut.v CLOCK_FIGURES_DIR=$(NEGATIVE_CLOCK)/cut \
	  $(PNR_RUN) scripts/clock_figures.tcl > $(NEGATIVE_CLOCK)/cut/timing.log 2>&1
	! $(CLOCK_FIGURES) --parts arrival depth --timing $(NEGATIVE_CLOCK)/cut --out $(NEGATIVE_CLOCK)/cut \
	  > $(NEGATIVE_CLOCK)/cut.log
	python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); items = report["checks"]["clocks"]["items"]; \
	  items[:] = [item for item in items if not item["name"].startswith("port_skew/")]; json.dump(report, sys.stdout)' \
	  $(CLOCK_SIGNOFF_REPORT) > $(NEGATIVE_CLOCK)/report.json
	! $(CLOCK_FIGURES) --parts skew --signoff-report $(NEGATIVE_CLOCK)/report.json --out $(NEGATIVE_CLOCK)/skew \
	  > $(NEGATIVE_CLOCK)/skew.log
	python3 -c 'import json, sys; breakdown = json.load(open(sys.argv[1])); \
	  breakdown["units"] = [row for row in breakdown["units"] if row["unit"] != "clock tree"]; \
	  json.dump(breakdown, sys.stdout)' $(CLOCK_POWER_BREAKDOWN) > $(NEGATIVE_CLOCK)/breakdown.json
	! $(CLOCK_FIGURES) --parts power --power-breakdown $(NEGATIVE_CLOCK)/breakdown.json --out $(NEGATIVE_CLOCK)/power \
	  > $(NEGATIVE_CLOCK)/power.log
	$(CLOCK_FIGURES) --parts spares --def tests/cases/clock_spares_far.def --out $(NEGATIVE_CLOCK)/spares \
	  > $(NEGATIVE_CLOCK)/spares_open.log
	! $(CLOCK_FIGURES) --parts spares --def tests/cases/clock_spares_far.def --max-spare-distance 150 \
	  --out $(NEGATIVE_CLOCK)/spares > $(NEGATIVE_CLOCK)/spares.log
	! $(CLOCK_FIGURES) --timing $(CLOCK_FIGURES_DIR) --signoff-report $(CLOCK_SIGNOFF_REPORT) --def $(CLOCK_DEF) \
	  --power-breakdown $(CLOCK_POWER_BREAKDOWN) --out $(NEGATIVE_CLOCK)/limits $(MISSED_LIMITS) \
	  > $(NEGATIVE_CLOCK)/limits.log
	mkdir -p $(NEGATIVE_CLOCK)/short $(NEGATIVE_CLOCK)/empty
	for copy in short empty; do cp $(CLOCK_FIGURES_DIR)/clock_cells.tsv $(CLOCK_FIGURES_DIR)/clock_timing.txt \
	  $(NEGATIVE_CLOCK)/$$copy/; done
	awk -F '\t' -v OFS='\t' 'NR == 2 {NF = 7} {print}' $(CLOCK_FIGURES_DIR)/clock_sinks.tsv \
	  > $(NEGATIVE_CLOCK)/short/clock_sinks.tsv
	head -1 $(CLOCK_FIGURES_DIR)/clock_sinks.tsv > $(NEGATIVE_CLOCK)/empty/clock_sinks.tsv
	sed -i 's/^sinks .*/sinks 0/' $(NEGATIVE_CLOCK)/empty/clock_timing.txt
	for copy in short empty; do \
	  ! $(CLOCK_FIGURES) --parts arrival depth --timing $(NEGATIVE_CLOCK)/$$copy --out $(NEGATIVE_CLOCK)/$$copy \
	    > $(NEGATIVE_CLOCK)/$$copy.log || { echo "clock-figures-negative: the $$copy copy passes"; exit 1; }; \
	done
	grep -h -e " FAIL" -e "limit missed" $(addprefix $(NEGATIVE_CLOCK)/,cut.log skew.log power.log spares.log \
	  limits.log short.log empty.log)
	grep -qF "no clock reaches $$(cat $(NEGATIVE_CLOCK)/cut.pin) (" $(NEGATIVE_CLOCK)/cut.log
	grep -qF "has no port_skew items of clk" $(NEGATIVE_CLOCK)/skew.log
	grep -qF "has 0 rows of the unit 'clock tree', expected one" $(NEGATIVE_CLOCK)/power.log
	grep -qF "clock_figures: PASS" $(NEGATIVE_CLOCK)/spares_open.log
	grep -qF "1 of 1 spare flops farther than 150 um from an ungated clk leaf with a free slot" \
	  $(NEGATIVE_CLOCK)/spares.log
	grep -qF "at the registers, over the limit of 0.100 ns" $(NEGATIVE_CLOCK)/limits.log
	grep -qF "at slow_1p08V_125C, over the limit of 0.001 ns" $(NEGATIVE_CLOCK)/limits.log
	grep -qF "cells from the port, the deepest" $(NEGATIVE_CLOCK)/limits.log
	grep -qF "spare flops farther than 1 um" $(NEGATIVE_CLOCK)/limits.log
	grep -qF "over the limit of 0.01 mW" $(NEGATIVE_CLOCK)/limits.log
	grep -qF "at typ_1p20V_25C, over the limit of 0.001 ns" $(NEGATIVE_CLOCK)/limits.log
	grep -qF "at fast_1p32V_m40C, over the limit of 0.001 ns" $(NEGATIVE_CLOCK)/limits.log
	grep -qF "pin, over the limit of 1" $(NEGATIVE_CLOCK)/limits.log
	grep -qF "with a free slot, over the limit of 0" $(NEGATIVE_CLOCK)/limits.log
	grep -qF "instances, over the limit of 1" $(NEGATIVE_CLOCK)/limits.log
	grep -qF "clock_sinks.tsv line 2 does not parse: 7 fields, expected 8" $(NEGATIVE_CLOCK)/short.log
	grep -qF "clock_sinks.tsv holds no register clock pin of clk" $(NEGATIVE_CLOCK)/empty.log
