# Derivation of the clk distribution of revision 1.4 (fragment for the project Makefile)

# The baseline of revision 1.4 is read from its final layout, views, sign-off
# run (audit of the port registers, port skew, power of every instance) and
# the power breakdown of that run, whose clock tree row is the power target.
# Name the run, for example
#   make clock-plan BUILD_DIR=/path/to/f11 CLOCK_PLAN_BASELINE_BUILD=f11 CLOCK_PLAN_BASELINE_RUN=s19
CLOCK_PLAN_DEF ?= $(FINAL)/6_final.def
CLOCK_PLAN_VIEWS ?= $(VIEWS_DIR)
CLOCK_PLAN_SIGNOFF ?= $(POWER_RUN)
CLOCK_PLAN_BREAKDOWN ?= $(BUILD)/power_breakdown/power_breakdown.json
CLOCK_PLAN_BASELINE_RUN ?= $(POWER_RUN_NAME)
CLOCK_PLAN_BASELINE_BUILD ?= the-build
CLOCK_PLAN_OUT ?= doc/generated/clock_plan.rst
KIT_STDCELL_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib

# What the tree builder grows below the gate copies comes from a trial tree on
# the baseline's placement, in two passes: the trial places the cells that
# clock-plan-placement writes and runs the tree builder on the gated nets
# (trial.def, trial_arrivals.tsv), then places the port leaves, pads and spare
# leaves that clock-plan-alignment writes from the first pass (aligned.def,
# aligned_arrivals.tsv). Every arrival is the rising edge of clk at the slow
# corner without derates, with placement parasitics.
CLOCK_PLAN_TRIAL ?= $(BUILD)/clock_trial
CLOCK_PLAN_TRIAL_NAME ?= x1

CLOCK_PLAN_ARGS = \
  --liberty $(KIT_STDCELL_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib \
  --typical-liberty $(KIT_STDCELL_LIB)/sg13g2_stdcell_typ_1p20V_25C.lib \
  --sram-liberty $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(cell)_slow_1p08V_125C.lib) \
  --tech-lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef \
  --rules $(PLATFORM_DIR)/IHP_rcx_patterns.rules \
  --slow-spef $(CLOCK_PLAN_VIEWS)/$(DESIGN)_slow_1p08V_125C.spef \
  --typical-spef $(CLOCK_PLAN_VIEWS)/$(DESIGN)_typ_1p20V_25C.spef \
  --insertion-report $(CLOCK_PLAN_VIEWS)/insertion_delay.rpt \
  --constraints constraints/func.sdc \
  --signoff-run $(CLOCK_PLAN_SIGNOFF) --baseline-run $(CLOCK_PLAN_BASELINE_RUN) --baseline-build $(CLOCK_PLAN_BASELINE_BUILD) \
  --breakdown $(CLOCK_PLAN_BREAKDOWN) --trial-name $(CLOCK_PLAN_TRIAL_NAME)
CLOCK_PLAN = python3 scripts/clock_plan.py $(CLOCK_PLAN_DEF) $(CLOCK_PLAN_ARGS)

.PHONY: clock-plan clock-plan-placement clock-plan-alignment clock-plan-negative clock-plan-trial

clock-plan-placement:
	mkdir -p $(CLOCK_PLAN_TRIAL)
	$(CLOCK_PLAN) --write-placement $(CLOCK_PLAN_TRIAL)/placement.tsv

clock-plan-alignment:
	$(CLOCK_PLAN) --trial $(CLOCK_PLAN_TRIAL) --write-alignment $(CLOCK_PLAN_TRIAL)/alignment.tsv

clock-plan:
	$(CLOCK_PLAN) --trial $(CLOCK_PLAN_TRIAL) --out $(CLOCK_PLAN_OUT)

# The whole trial on the baseline's placement, then the tables. The gate
# copies come from a copy of the flow's copy step with only its pitch changed.
CLOCK_PLAN_COPY_GRID ?= 200
CLOCK_TRIAL_ENV = TRIAL_DIR=$(CLOCK_PLAN_TRIAL) TRIAL_BASE_ODB=$(R)/3_place.odb TRIAL_BASE_SDC=$(R)/3_place.sdc \
  TRIAL_GATE_COPIES=$(CLOCK_PLAN_TRIAL)/clock_gates.tcl PLACEMENT=$(CLOCK_PLAN_TRIAL)/placement.tsv \
  ALIGNMENT=$(CLOCK_PLAN_TRIAL)/alignment.tsv TRIAL_CTS_OPTIONS="$(CLOCK_TRIAL_TREE_OPTIONS)"

clock-plan-trial: NUM_CORES = 4
clock-plan-trial: $(R)/3_place.odb clock-plan-placement
	sed -e 's|round(250.0 \* $$dbu)|round($(CLOCK_PLAN_COPY_GRID).0 * $$dbu)|' \
	  -e 's|\[file join \[file dirname \[info script\]\] floorplan_plan.tcl\]|$(abspath flow/floorplan_plan.tcl)|' \
	  flow/clock_gates.tcl > $(CLOCK_PLAN_TRIAL)/clock_gates.tcl
	grep -qF 'round($(CLOCK_PLAN_COPY_GRID).0 * $$dbu)' $(CLOCK_PLAN_TRIAL)/clock_gates.tcl
	grep -qF 'source $(abspath flow/floorplan_plan.tcl)' $(CLOCK_PLAN_TRIAL)/clock_gates.tcl
	$(CLOCK_TRIAL_ENV) $(PNR_RUN) scripts/clock_trial/tree.tcl > $(CLOCK_PLAN_TRIAL)/tree.log 2>&1 \
	  || (tail -5 $(CLOCK_PLAN_TRIAL)/tree.log; exit 1)
	$(CLOCK_PLAN) --trial $(CLOCK_PLAN_TRIAL) --write-alignment $(CLOCK_PLAN_TRIAL)/alignment.tsv
	$(CLOCK_TRIAL_ENV) $(PNR_RUN) scripts/clock_trial/align.tcl > $(CLOCK_PLAN_TRIAL)/align.log 2>&1 \
	  || (tail -5 $(CLOCK_PLAN_TRIAL)/align.log; exit 1)
	$(CLOCK_PLAN) --trial $(CLOCK_PLAN_TRIAL) --out $(CLOCK_PLAN_OUT)

# The derivation must stop, and write no table, on each of these: a copy of
# the layout without the clk pin; the plan with a tap of its own for every
# SRAM clock gate, which puts 9 loads on the band S east outer arm; a copy of
# the layout with one Metal5 via pad of a rail moved under the band S spine;
# and a copy of the sign-off run whose clock tree cells drew twice their power,
# which the energy model then misses by more than its calibration limit.
NEGATIVE_CLOCK_PLAN = $(CHECK_OUT)/negative/clock_plan
NEGATIVE_CLOCK_PLAN_CASES = no_pin fanout pad calibration

clock-plan-negative:
	rm -rf $(NEGATIVE_CLOCK_PLAN)
	mkdir -p $(NEGATIVE_CLOCK_PLAN)/calibration/power
	sed '/^ *- clk + NET clk /,/;/d' $(CLOCK_PLAN_DEF) > $(NEGATIVE_CLOCK_PLAN)/no_pin.def
	! grep -q '^ *- clk + NET clk ' $(NEGATIVE_CLOCK_PLAN)/no_pin.def
	awk '!moved && $$0 ~ /\( [0-9]+ 400680 \) via5_6_16000_440_1_4_840_840/ && $$8 > 500000 && $$8 < 3000000 \
	  {sub(/ 400680 \) /, " 402570 ) "); moved = 1} {print}' $(CLOCK_PLAN_DEF) > $(NEGATIVE_CLOCK_PLAN)/pad.def
	grep -q ' 402570 ) via5_6_16000_440_1_4_840_840' $(NEGATIVE_CLOCK_PLAN)/pad.def
	ln -s $(abspath $(CLOCK_PLAN_SIGNOFF))/report.json $(abspath $(CLOCK_PLAN_SIGNOFF))/timing \
	  $(NEGATIVE_CLOCK_PLAN)/calibration/
	awk -F '\t' -v OFS='\t' '$$1 ~ /^(clkbuf_|clkload|clock_leaf_|scan_end_)/ {$$NF = 2 * $$NF} {print}' \
	  $(CLOCK_PLAN_SIGNOFF)/power/instances.tsv > $(NEGATIVE_CLOCK_PLAN)/calibration/power/instances.tsv
	! python3 scripts/clock_plan.py $(NEGATIVE_CLOCK_PLAN)/no_pin.def $(CLOCK_PLAN_ARGS) \
	  --out $(NEGATIVE_CLOCK_PLAN)/no_pin.rst > $(NEGATIVE_CLOCK_PLAN)/no_pin.log 2>&1
	! $(CLOCK_PLAN) --sram-tap-share 0 --out $(NEGATIVE_CLOCK_PLAN)/fanout.rst > $(NEGATIVE_CLOCK_PLAN)/fanout.log 2>&1
	! python3 scripts/clock_plan.py $(NEGATIVE_CLOCK_PLAN)/pad.def $(CLOCK_PLAN_ARGS) \
	  --out $(NEGATIVE_CLOCK_PLAN)/pad.rst > $(NEGATIVE_CLOCK_PLAN)/pad.log 2>&1
	! $(CLOCK_PLAN) --signoff-run $(NEGATIVE_CLOCK_PLAN)/calibration --out $(NEGATIVE_CLOCK_PLAN)/calibration.rst \
	  > $(NEGATIVE_CLOCK_PLAN)/calibration.log 2>&1
	grep -h "clock_plan: FAIL" $(addprefix $(NEGATIVE_CLOCK_PLAN)/,$(addsuffix .log,$(NEGATIVE_CLOCK_PLAN_CASES)))
	grep -qF "clock_plan: FAIL, the DEF has no placed clk pin" $(NEGATIVE_CLOCK_PLAN)/no_pin.log
	grep -qF "spine net band S east outer drives 9 loads, over the fanout limit of 8" \
	  $(NEGATIVE_CLOCK_PLAN)/fanout.log
	grep -qE "the Metal5 spine leg of .* comes 0.000 um from a supply shape" $(NEGATIVE_CLOCK_PLAN)/pad.log
	grep -qF "over the calibration limit of 10%" $(NEGATIVE_CLOCK_PLAN)/calibration.log
	for case in $(NEGATIVE_CLOCK_PLAN_CASES); do test ! -e $(NEGATIVE_CLOCK_PLAN)/$$case.rst; done
