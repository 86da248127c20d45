# Text views of the scan chains and the BIST (fragment for the project Makefile)

# Make writes both views into the build's views beside the others, and the
# committed copies in doc/views must match them.
TEXT_VIEWS = $(VIEWS_DIR)/scan_chains.txt $(VIEWS_DIR)/bist.txt
TEXT_VIEWS_COMMITTED = doc/views
TEXT_VIEWS_WORK_DIR = $(BUILD)/text_views_work
STDCELL_LIBERTY = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib

.PHONY: text-views-check text-views-update

views: $(TEXT_VIEWS)

# Scan chains of the final layout
$(VIEWS_DIR)/scan_chains.txt: $(VIEWS_RESULTS)/6_final.def $(VIEWS_CHAINS) $(R)/1_2_yosys.v scripts/write_scan_view.py \
  scripts/check_scan.py scripts/layout_db.py constraints/shift.sdc constraints/capture.sdc
	mkdir -p $(VIEWS_DIR)
	python3 scripts/write_scan_view.py $(VIEWS_RESULTS)/6_final.def $(VIEWS_CHAINS) \
	  --netlist $(R)/1_2_yosys.v --liberty $(STDCELL_LIBERTY) --out $@

# The bench's BIST run through the TAP, on the RTL, for the cycle count
BIST_BENCH = $(TEXT_VIEWS_WORK_DIR)/bench/bench
BIST_VIEW_LOG ?= $(TEXT_VIEWS_WORK_DIR)/bist.log
BIST_VIEW_RUN ?= +test=bist +case=static on the RTL

$(BIST_BENCH): design.json $(RTL_FILES) $(BENCH_FILES) $(wildcard tb/sram_models/*.sv)
	mkdir -p $(dir $@)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
	  -j $(NUM_CORES) --top-module me_tb --Mdir $(dir $@) -o bench -Wno-SPECIFYIGN \
	  -v $(STDCELL_VERILOG)/sg13g2_udp.v -v $(STDCELL_VERILOG)/sg13g2_stdcell.v \
	  tb/me_sram_test_pkg.sv tb/sram_models/*.sv $(RTL_FILES) $(filter-out tb/me_sram_test_pkg.sv,$(BENCH_FILES)) \
	  > $(dir $@)build.log 2>&1 || (tail -20 $(dir $@)build.log; exit 1)

$(TEXT_VIEWS_WORK_DIR)/bist.log: $(BIST_BENCH)
	$(BIST_BENCH) +verilator+seed+1 +test=bist +case=static +period_ns=8.333 > $@.new 2>&1 \
	  || (tail -20 $@.new; exit 1)
	mv $@.new $@

$(VIEWS_DIR)/bist.txt: $(BIST_VIEW_LOG) scripts/write_bist_view.py rtl/me_mbist.sv rtl/me_tap.sv rtl/me_idcode.sv \
  rtl/motion_estimator.sv rtl/me_sram_512x64.sv rtl/me_sram_512x32.sv doc/specification.rst
	mkdir -p $(VIEWS_DIR)
	python3 scripts/write_bist_view.py --log $(BIST_VIEW_LOG) --run "$(BIST_VIEW_RUN)" --rtl rtl \
	  --spec doc/specification.rst --out $@

# The committed copies must be those that make writes from this build.
text-views-check: $(TEXT_VIEWS)
	@status=0; \
	for view in $(notdir $(TEXT_VIEWS)); do \
	  if [ ! -f $(TEXT_VIEWS_COMMITTED)/$$view ]; then \
	    echo "text-views-check: $(TEXT_VIEWS_COMMITTED)/$$view is missing"; \
	    status=1; \
	  elif cmp -s $(TEXT_VIEWS_COMMITTED)/$$view $(VIEWS_DIR)/$$view; then \
	    echo "text-views-check: $$view matches"; \
	  else \
	    diff -u $(TEXT_VIEWS_COMMITTED)/$$view $(VIEWS_DIR)/$$view | head -20; \
	    echo "text-views-check: $(TEXT_VIEWS_COMMITTED)/$$view differs from $(VIEWS_DIR)/$$view"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status

text-views-update: $(TEXT_VIEWS)
	mkdir -p $(TEXT_VIEWS_COMMITTED)
	cp $(TEXT_VIEWS) $(TEXT_VIEWS_COMMITTED)/
