# Revision 1.2: the patched copy of the RTL and testbench, and its bench

REV12_PATCHES = eco/rev12/rtl.patch eco/rev12/tb.patch
REV12_DESIGN_PATCH = eco/rev12/design.patch
REV12_FOLDERS = rtl tb
REV12_SRC_INPUTS = design.json $(shell find $(REV12_FOLDERS) -type f) $(REV12_PATCHES) $(REV12_DESIGN_PATCH) \
  scripts/design_copy.py

# Paths in the copied design description are relative to the project root.
REV12_SRC_PATH = $(patsubst $(CURDIR)/%,%,$(REV12_SRC))

.PHONY: rev12-src rev12-bench

rev12-src: $(REV12_SRC)/design.json

# Content stamp as in flow/flow.mk, kept with the revision's own outputs, so
# that a rerun with the same sources and patches leaves the copy as it is
REV12_SRC_STAMP = $(REV12_BUILD)/stamps/src.sha256

$(REV12_SRC_STAMP): FORCE
	@mkdir -p $(dir $@)
	@cat $(sort $(REV12_SRC_INPUTS)) /dev/null | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Every hunk must apply exactly where it was written: no fuzz, and a
# rejected hunk fails the copy.
REV12_PATCH = patch --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=-

$(REV12_SRC)/design.json: $(REV12_SRC_STAMP)
	rm -rf $(REV12_SRC)
	mkdir -p $(REV12_SRC)
	cp -r $(REV12_FOLDERS) $(REV12_SRC)/
	for patch in $(abspath $(REV12_PATCHES)); do \
	  $(REV12_PATCH) -p1 -d $(REV12_SRC) -i $$patch || exit 1; \
	done
	$(REV12_PATCH) -o $(REV12_SRC)/design.patched.json design.json $(REV12_DESIGN_PATCH)
	python3 scripts/design_copy.py $(REV12_SRC)/design.patched.json $@.new --copy $(REV12_SRC_PATH) \
	  --folders $(REV12_FOLDERS)
	rm $(REV12_SRC)/design.patched.json
	mv $@.new $@

# Testbench, coverage and mutants on the patched copy (REV12_BENCH_FLAGS="-j 6"
# pins the cores)
REV12_BENCH_FLAGS ?=

rev12-bench: rev12-src
	signoff run $(REV12_CONFIG) $(REV12_BENCH_FLAGS) --only lock,design,bench,coverage,mutants \
	  --out $(REV12_BUILD)/signoff_bench
