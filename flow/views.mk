# Hand-off views of motion_estimator (fragment for the project Makefile)

# The views are written from the final database of the base flow. Where an
# ECO gives the final layout, run make views VIEWS_RESULTS=$(E).
VIEWS_RESULTS ?= $(R)
VIEWS_DIR = $(BUILD)/views
VIEWS_WORK_DIR = $(BUILD)/views_work
VIEWS_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEWS_MODES = func bist shift capture

VIEWS_LAYOUT = $(VIEWS_DIR)/$(DESIGN).v $(VIEWS_DIR)/$(DESIGN).lef \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).spef)
VIEWS_SDC = $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/$(mode).sdc)
VIEWS_LIBERTY = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).lib)
VIEWS_CONSTRAINTS = $(wildcard constraints/*.sdc constraints/*.tcl)

VIEWS_ENV = DESIGN_NAME=$(DESIGN) \
  VIEWS_DEF=$(VIEWS_RESULTS)/6_final.def \
  VIEWS_DIR=$(VIEWS_DIR) \
  VIEWS_WORK_DIR=$(VIEWS_WORK_DIR) \
  PLATFORM_DIR=$(PLATFORM_DIR) \
  SRAM_DIR=$(SRAM_DIR) \
  SRAM_CELLS="$(SRAM_CELLS)"

# One router session: $(call views_run,SETTING,LOG,OUTPUTS)
define views_run
	$(VIEWS_ENV) $(1) $(PNR_RUN) flow/views.tcl > $(VIEWS_WORK_DIR)/$(2).log 2>&1 \
	  || (rm -f $(3); tail -20 $(VIEWS_WORK_DIR)/$(2).log; exit 1)
endef

.PHONY: views

views: $(VIEWS_DIR)/$(DESIGN).gds $(VIEWS_LAYOUT) $(VIEWS_SDC) $(VIEWS_LIBERTY) $(VIEWS_DIR)/insertion_delay.rpt

$(VIEWS_DIR)/$(DESIGN).gds: $(VIEWS_RESULTS)/6_final.gds
	mkdir -p $(VIEWS_DIR)
	cp $< $@

# Netlist, abstract and the SPEF of every corner
$(VIEWS_LAYOUT) &: $(VIEWS_RESULTS)/6_final.def flow/views.tcl
	mkdir -p $(VIEWS_DIR) $(VIEWS_WORK_DIR)
	$(call views_run,,layout,$(VIEWS_LAYOUT))

# Constraints of each mode, and those of the timing models
$(VIEWS_DIR)/%.sdc: $(VIEWS_LAYOUT) $(VIEWS_CONSTRAINTS)
	$(call views_run,VIEWS_MODE=$*,$*,$@)

$(VIEWS_WORK_DIR)/model.sdc: $(VIEWS_LAYOUT) $(VIEWS_CONSTRAINTS)
	$(call views_run,VIEWS_MODE=model,model,$@)

# Timing models, one session for each corner
$(VIEWS_DIR)/$(DESIGN)_%.lib: $(VIEWS_DIR)/$(DESIGN)_%.spef $(VIEWS_WORK_DIR)/model.sdc
	$(call views_run,VIEWS_CORNER=$*,$*,$@)

# Clock insertion delay at every corner, for the chip's clock tree
$(VIEWS_DIR)/insertion_delay.rpt: $(VIEWS_LAYOUT) $(VIEWS_DIR)/func.sdc
	$(call views_run,VIEWS_INSERTION=1,insertion_delay,$@)
