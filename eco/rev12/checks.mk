# Revision 1.2: checks

IDCODE_VALUE_1_2 = 0x34D45001
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
REV12_CHECK_DIR = $(REV12_BUILD)/checks
REV12_NEGATIVE = $(REV12_CHECK_DIR)/negative

REV12_CHANGE_CHECKS = rev12-digest rev12-digest-negative rev12-digest-routing-negative rev12-digest-reused-negative \
  rev12-gds-layers rev12-gds-layers-negative rev12-supply rev12-supply-negative rev12-ready-paths \
  rev12-ready-paths-negative rev12-idcode rev12-idcode-negative rev12-spares rev12-spares-negative

.PHONY: rev12-digest-release $(REV12_CHANGE_CHECKS)

# Start of the change: placement, routing, base layers and the reused
# TopVia1 and TopMetal1 of release build f5
BASE_DIGEST = eco/rev12/base_digest_release_1_1.json
DIGEST = $(KLAYOUT_PYTHON) scripts/write_base_digest.py --layer-table $(KLAYOUT_LAYERS)

rev12-digest-release:
	@test -n "$(RELEASE_1_1_FINAL)" || { echo "name the final folder of release build f5 in RELEASE_1_1_FINAL"; exit 1; }
	$(DIGEST) $(RELEASE_1_1_FINAL)/6_final.def $(RELEASE_1_1_FINAL)/6_final.gds --write $(BASE_DIGEST) \
	  --source "release build f5, final layout" \
	  --command "make rev12-digest-release RELEASE_1_1_FINAL=$(RELEASE_1_1_FINAL)"

rev12-digest: $(E)/6_final.def $(E)/6_final.gds
	$(DIGEST) $(E)/6_final.def $(E)/6_final.gds --check $(BASE_DIGEST)

# The change waits for this stamp, so a rebuilt start or a new digest is
# checked again, and the change redone, before the layout of 1.2 is.
$(REV12_BUILD)/start_digest.ok: $(E)/6_final.def $(E)/6_final.gds $(BASE_DIGEST)
	mkdir -p $(REV12_BUILD)
	$(DIGEST) $(E)/6_final.def $(E)/6_final.gds --check $(BASE_DIGEST)
	touch $@

# The digest check must fail on a copy of the start with its first filler
# moved one site east, and name that filler.
NEGATIVE_DIGEST = $(REV12_NEGATIVE)/digest

rev12-digest-negative: $(E)/6_final.def $(E)/6_final.gds
	mkdir -p $(NEGATIVE_DIGEST)
	awk '!done && $$1 == "-" && $$3 ~ /^sg13g2_fill_/ && match($$0, /\( [0-9]+ /) { \
	    x = substr($$0, RSTART + 2, RLENGTH - 3); \
	    $$0 = substr($$0, 1, RSTART + 1) (x + 480) substr($$0, RSTART + RLENGTH - 1); \
	    print $$2 > "$(NEGATIVE_DIGEST)/moved.txt"; done = 1 } { print }' \
	  $(E)/6_final.def > $(NEGATIVE_DIGEST)/6_final.def
	! $(DIGEST) $(NEGATIVE_DIGEST)/6_final.def $(E)/6_final.gds --check $(BASE_DIGEST) > $(NEGATIVE_DIGEST)/check.log
	grep -e "error:" -e "write_base_digest:" $(NEGATIVE_DIGEST)/check.log
	grep -qF "fillers: 205874 here, 205874 in the reference, placement differs" $(NEGATIVE_DIGEST)/check.log
	grep -qF "components: 1 placement rows and 1 of 256 name groups differ" $(NEGATIVE_DIGEST)/check.log
	grep -qF "$$(cat $(NEGATIVE_DIGEST)/moved.txt) (sg13g2_fill_" $(NEGATIVE_DIGEST)/check.log

# It must also fail on a copy of the start DEF with the Metal3 wire of
# net9313, which the change leaves alone, moved one track north, and name
# that net.
NEGATIVE_DIGEST_ROUTING = $(REV12_NEGATIVE)/digest_routing
MOVED_NET = net9313

rev12-digest-routing-negative: $(E)/6_final.def $(E)/6_final.gds
	mkdir -p $(NEGATIVE_DIGEST_ROUTING)
	awk '$$1 == "NETS" {nets = 1} nets && $$1 == "-" {net = $$2} \
	  !done && net == "$(MOVED_NET)" && $$1 == "NEW" && $$2 == "Metal3" && match($$0, /\( [0-9]+ [0-9]+ \)/) { \
	    split(substr($$0, RSTART, RLENGTH), point, " "); \
	    $$0 = substr($$0, 1, RSTART - 1) "( " point[2] " " (point[3] + 420) " )" substr($$0, RSTART + RLENGTH); \
	    done = 1 } { print }' \
	  $(E)/6_final.def > $(NEGATIVE_DIGEST_ROUTING)/6_final.def
	! $(DIGEST) $(NEGATIVE_DIGEST_ROUTING)/6_final.def $(E)/6_final.gds --check $(BASE_DIGEST) \
	  > $(NEGATIVE_DIGEST_ROUTING)/check.log
	grep -e "error:" -e "write_base_digest:" $(NEGATIVE_DIGEST_ROUTING)/check.log
	grep -qF "error: signal nets: pins as in the reference, wiring differs" $(NEGATIVE_DIGEST_ROUTING)/check.log
	grep -qx "  error: signal nets that differ: at least 1; 1 net here lies in a .*: $(MOVED_NET)" \
	  $(NEGATIVE_DIGEST_ROUTING)/check.log
	test $$(grep -c "error:" $(NEGATIVE_DIGEST_ROUTING)/check.log) -eq 2

# And on a copy of the start GDS with one TopVia1 cut of the grid via
# nearest the middle of the die moved 0.42 um east, which leaves TopMetal1
# as it was.
NEGATIVE_DIGEST_REUSED = $(REV12_NEGATIVE)/digest_reused

rev12-digest-reused-negative: $(E)/6_final.def $(E)/6_final.gds
	mkdir -p $(NEGATIVE_DIGEST_REUSED)
	$(KLAYOUT_PYTHON) scripts/make_gds_moved_copy.py $(E)/6_final.gds $(NEGATIVE_DIGEST_REUSED)/6_final.gds \
	  --layer 125/0 --dx 0.42
	! $(DIGEST) $(E)/6_final.def $(NEGATIVE_DIGEST_REUSED)/6_final.gds --check $(BASE_DIGEST) \
	  > $(NEGATIVE_DIGEST_REUSED)/check.log
	grep -e "error:" -e "write_base_digest:" $(NEGATIVE_DIGEST_REUSED)/check.log
	grep -qF "error: GDS layer 125/0 TopVia1.drawing: 168150 shapes here, 168150 in the reference, shapes differ" \
	  $(NEGATIVE_DIGEST_REUSED)/check.log
	test $$(grep -c "error:" $(NEGATIVE_DIGEST_REUSED)/check.log) -eq 1

# Base layers of the changed GDS against 1.1, and the mask layers that changed
GDS_LAYERS = $(KLAYOUT_PYTHON) scripts/compare_gds_layers.py --layer-table $(KLAYOUT_LAYERS)

rev12-gds-layers: $(E)/6_final.gds $(REV12)/6_final.gds
	$(GDS_LAYERS) $(E)/6_final.gds $(REV12)/6_final.gds

# The same comparison must fail on a copy of the changed GDS with one
# inverter moved one site east.
NEGATIVE_GDS_LAYERS = $(REV12_NEGATIVE)/gds_layers

rev12-gds-layers-negative: $(E)/6_final.gds $(REV12)/6_final.gds
	mkdir -p $(NEGATIVE_GDS_LAYERS)
	$(KLAYOUT_PYTHON) scripts/make_gds_moved_copy.py $(REV12)/6_final.gds $(NEGATIVE_GDS_LAYERS)/6_final.gds \
	  --cell sg13g2_inv_2 --dx 0.48
	! $(GDS_LAYERS) $(E)/6_final.gds $(NEGATIVE_GDS_LAYERS)/6_final.gds > $(NEGATIVE_GDS_LAYERS)/check.log
	grep -e "error:" -e "compare_gds_layers:" $(NEGATIVE_GDS_LAYERS)/check.log
	grep -qF "error: base layer 1/0 Activ.drawing differs, shapes or placements 1 removed and 1 added" \
	  $(NEGATIVE_GDS_LAYERS)/check.log
	grep -qF "after: sg13g2_inv_2 at" $(NEGATIVE_GDS_LAYERS)/check.log

# Supply wiring on Metal1 to Metal5 and Via1 to Via4 as in 1.1
rev12-supply: $(E)/6_final.def $(REV12)/6_final.def
	python3 scripts/compare_supply_wiring.py $(E)/6_final.def $(REV12)/6_final.def

# The same comparison must fail on a copy with the first Metal5 strap removed.
NEGATIVE_SUPPLY = $(REV12_NEGATIVE)/supply

rev12-supply-negative: $(E)/6_final.def $(REV12)/6_final.def
	mkdir -p $(NEGATIVE_SUPPLY)
	sed -e '/^SPECIALNETS/,/^END SPECIALNETS/{0,/^ *NEW Metal5 [1-9][0-9]* + SHAPE STRIPE (/{//d}}' \
	  $(REV12)/6_final.def > $(NEGATIVE_SUPPLY)/6_final.def
	! python3 scripts/compare_supply_wiring.py $(E)/6_final.def $(NEGATIVE_SUPPLY)/6_final.def \
	  > $(NEGATIVE_SUPPLY)/check.log
	grep -e "error:" -e "compare_supply_wiring:" $(NEGATIVE_SUPPLY)/check.log
	grep -qE "error: Metal5: supply shapes 1 missing and 0 added; missing: VDD Metal5 [0-9]+ SHAPE STRIPE" \
	  $(NEGATIVE_SUPPLY)/check.log

# No timing path from an input port to either ready output, at the slow corner
READY_ENV = READY_LIBS="$(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(cell)_slow_1p08V_125C.lib)" \
  READY_TOP=$(DESIGN) READY_PORTS="cur_ready ref_ready"
READY_PATHS = $(REV12_CHECK_DIR)/ready_paths

rev12-ready-paths: $(REV12)/6_final.v
	mkdir -p $(READY_PATHS)
	$(READY_ENV) READY_NETLIST=$(REV12)/6_final.v READY_REPORT=$(READY_PATHS)/paths.txt \
	  $(PNR_RUN) scripts/check_ready_paths.tcl > $(READY_PATHS)/check.log 2>&1 || { cat $(READY_PATHS)/check.log; exit 1; }
	grep -e "check_ready_paths:" -e "^  " $(READY_PATHS)/check.log
	grep -qx "check_ready_paths: PASS, no path from an input port to cur_ready or ref_ready" $(READY_PATHS)/check.log

# The same check must fail on the 1.1 netlist and name its worst setup path.
NEGATIVE_READY = $(REV12_NEGATIVE)/ready_paths

rev12-ready-paths-negative: $(E)/6_final.v
	mkdir -p $(NEGATIVE_READY)
	! $(READY_ENV) READY_NETLIST=$(E)/6_final.v READY_REPORT=$(NEGATIVE_READY)/paths.txt \
	  $(PNR_RUN) scripts/check_ready_paths.tcl > $(NEGATIVE_READY)/check.log 2>&1
	grep -e "check_ready_paths:" -e "^  " $(NEGATIVE_READY)/check.log
	grep -qE "error: path from ref_first to cur_ready, arrival [0-9.]+ ns" $(NEGATIVE_READY)/check.log
	grep -qx "check_ready_paths: FAIL" $(NEGATIVE_READY)/check.log

# IDCODE of the changed layout from its tie cells
rev12-idcode: $(REV12)/6_final.def
	python3 scripts/check_idcode_ties.py $(REV12)/6_final.def --value $(IDCODE_VALUE_1_2)

rev12-idcode-negative: $(REV12)/6_final.def
	$(call idcode_negative,$(REV12)/6_final.def,$(IDCODE_VALUE_1_2),$(REV12_NEGATIVE)/idcode_ties)

# Spares of the changed layout: the reach of each kind to the spares left
# unused, against the bar derived in the floorplan document (section Spare
# cells), and the nets that each unused spare flop can join
SPARE_BAR = 356
REV12_SPARE_USE = eco/rev12/spare_use.txt
REV12_SPARES = python3 scripts/check_spares.py $(REV12)/6_final.def --clusters $(SPARE_CLUSTERS) \
  --spare-use $(REV12_SPARE_USE) --changed

rev12-spares: $(REV12)/6_final.def
	$(REV12_SPARES) --bar $(SPARE_BAR)

# The same check must fail under the 1.1 reach of 150 um as the bar.
NEGATIVE_REV12_SPARES = $(REV12_NEGATIVE)/spares

rev12-spares-negative: $(REV12)/6_final.def
	mkdir -p $(NEGATIVE_REV12_SPARES)
	! $(REV12_SPARES) --bar 150 > $(NEGATIVE_REV12_SPARES)/check.log
	grep -e "error:" -e "check_spares:" $(NEGATIVE_REV12_SPARES)/check.log
	grep -qE "error: flop: [0-9]+ standard cells farther than 150 um from an unused spare flop" \
	  $(NEGATIVE_REV12_SPARES)/check.log

# The nets rerouted are exactly those that the change rewires: the nets whose
# pins changed, whose wiring changed and that the tables imply are one set.
REROUTED = python3 eco/rev12/check_rerouted.py

rev12-rerouted: $(E)/6_final.def $(REV12)/6_final.def
	$(REROUTED) $(E)/6_final.def $(REV12)/6_final.def

# The same check must fail on a copy with a jog added to the wire of net9313,
# which the change leaves alone.
NEGATIVE_REROUTED = $(REV12_NEGATIVE)/rerouted

rev12-rerouted-negative: $(E)/6_final.def $(REV12)/6_final.def
	mkdir -p $(NEGATIVE_REROUTED)
	sed -e '/^    - net9313 /,/;/s/^\( *NEW Metal3 ( \)\([0-9]*\) \([0-9]*\) )/\1\2 \3 ) ( * 1050000 )/' \
	  $(REV12)/6_final.def > $(NEGATIVE_REROUTED)/6_final.def
	! $(REROUTED) $(E)/6_final.def $(NEGATIVE_REROUTED)/6_final.def > $(NEGATIVE_REROUTED)/check.log
	cat $(NEGATIVE_REROUTED)/check.log
	grep -qF "error: wiring changed without a pin change: 1, such as net9313" $(NEGATIVE_REROUTED)/check.log

REV12_CHANGE_CHECKS += rev12-rerouted rev12-rerouted-negative
.PHONY: rev12-rerouted rev12-rerouted-negative

# The lock check ties a configuration to the locked limits of its own name,
# and none is locked for motion_estimator_rev12, so this check holds the
# configuration to the include of the locked limits of motion_estimator.
LOCKED_LIMITS = signoff/$(DESIGN).limits.toml
CONFIG_LIMITS = python3 eco/rev12/check_config_limits.py --limits $(LOCKED_LIMITS)

rev12-config-limits:
	$(CONFIG_LIMITS) $(REV12_CONFIG)

# The same check must fail on a copy that includes a copy of the limits.
NEGATIVE_CONFIG = $(REV12_NEGATIVE)/config

rev12-config-limits-negative:
	mkdir -p $(NEGATIVE_CONFIG)
	cp $(LOCKED_LIMITS) $(NEGATIVE_CONFIG)/limits.toml
	sed -e 's|^include = .*|include = "$(NEGATIVE_CONFIG)/limits.toml"|' $(REV12_CONFIG) > $(NEGATIVE_CONFIG)/rev12.toml
	! $(CONFIG_LIMITS) $(NEGATIVE_CONFIG)/rev12.toml > $(NEGATIVE_CONFIG)/check.log
	cat $(NEGATIVE_CONFIG)/check.log
	grep -qF "does not include $(LOCKED_LIMITS)" $(NEGATIVE_CONFIG)/check.log

REV12_CHANGE_CHECKS += rev12-config-limits rev12-config-limits-negative
.PHONY: rev12-config-limits rev12-config-limits-negative
