# Metal-only 125 MHz revision: patched RTL and bench

METAL125_BUILD := $(BUILD)/metal125
METAL125_PATCHES := $(FIX125_PATCHES) eco/metal125_rtl.patch eco/metal125_tests.patch
METAL125_INPUTS := $(METAL125_PATCHES) eco/metal125.mk $(wildcard rtl/*.v) $(FIX125_BENCH_SOURCES) design.json
METAL125_COPY := $(METAL125_BUILD)/copy.done
METAL125_RTL := $(patsubst rtl/%,$(METAL125_BUILD)/rtl/%,$(wildcard rtl/*.v))
METAL125_TB := $(addprefix $(METAL125_BUILD)/,$(FIX125_BENCH_SOURCES))

# Runs of the patched bench, as name or name:seed
METAL125_BENCH_RUNS ?= $(FIX125_BENCH_RUNS) revision

METAL125_FAULT_RECORD := $(METAL125_BUILD)/shows_fault.txt
METAL125_FAULT_LINE := ERROR REVISION read after the start answered with apb_pslverr

# Build the benches of the earlier revisions without optimization, because each runs one short case
METAL125_FAULT_QUICK ?= 1

.PHONY: metal125-copy metal125-bench metal125-bench-runs metal125-shows-fault
metal125-copy: $(METAL125_COPY)

# Redo the copy when the content of the patches, of the files that they patch, or of this recipe changes
$(METAL125_BUILD)/copy.sum: $(METAL125_INPUTS) FORCE
	@mkdir -p $(@D)
	@{ for file in $(METAL125_INPUTS); do sha256sum < $$file; done; echo $(METAL125_INPUTS); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "metal125: patches or sources changed"; fi

# Copy the RTL, the bench and the design description, patch them, and point the copy's description at the copy
$(METAL125_COPY): $(METAL125_BUILD)/copy.sum
	@rm -rf $(METAL125_BUILD)/rtl $(METAL125_BUILD)/tb $(METAL125_BUILD)/design.json $@
	@mkdir -p $(METAL125_BUILD)/rtl $(METAL125_BUILD)/tb
	@cp rtl/*.v $(METAL125_BUILD)/rtl/
	@cp $(FIX125_BENCH_SOURCES) $(METAL125_BUILD)/tb/
	@cp design.json $(METAL125_BUILD)/design.json
	@for patch in $(METAL125_PATCHES); do \
	  echo "metal125: applying $$patch"; \
	  patch -p1 --batch --fuzz=0 --no-backup-if-mismatch -d $(METAL125_BUILD) < $$patch \
	    || { echo "metal125: $$patch does not apply"; exit 1; }; \
	done
	@sed -i 's#"\(rtl\|tb\)/#"$(METAL125_BUILD)/\1/#g' $(METAL125_BUILD)/design.json
	@python3 -c 'import json, os, sys; d = json.load(open(sys.argv[1])); \
	  wrong = [f for f in d["files"] + d["bench"]["files"] if not (f.startswith(sys.argv[2]) and os.path.isfile(f))]; \
	  sys.exit("metal125: the copy of design.json names files outside the copy: " + " ".join(wrong) if wrong else 0)' \
	  $(METAL125_BUILD)/design.json $(METAL125_BUILD)/
	@touch $@
	@echo "metal125: patched RTL, bench and design description in $(METAL125_BUILD)"

# Every bench run on the patched RTL, the new case too, then the four-state run
metal125-bench: $(METAL125_COPY)
	@$(MAKE) --no-print-directory bench BENCH_DIR=$(METAL125_BUILD)/bench BENCH_DESIGN="$(METAL125_RTL)" \
	  BENCH_SOURCES="$(METAL125_TB)" BENCH_RUNS="$(METAL125_BENCH_RUNS)"

# The runs alone
metal125-bench-runs: $(METAL125_COPY)
	@$(MAKE) --no-print-directory bench-runs BENCH_DIR=$(METAL125_BUILD)/bench BENCH_DESIGN="$(METAL125_RTL)" \
	  BENCH_SOURCES="$(METAL125_TB)" BENCH_RUNS="$(METAL125_BENCH_RUNS)"

# Run the revision case through the bench's own runner on an earlier revision's RTL. It must fail with the
# fault's line, which the record keeps. A run that passes, fails otherwise or leaves no log fails the target.
# arguments: revision, design files
define metal125_rtl_fails
	rm -f $(METAL125_BUILD)/$(1)/revision-1.log; \
	$(MAKE) --no-print-directory bench-runs BENCH_DIR=$(METAL125_BUILD)/$(1) BENCH_DESIGN="$(2)" \
	  BENCH_SOURCES="$(METAL125_TB)" BENCH_RUNS=revision BENCH_QUICK=$(filter 1,$(METAL125_FAULT_QUICK)) \
	  > $(METAL125_BUILD)/$(1).log 2>&1; \
	log=$(METAL125_BUILD)/$(1)/revision-1.log; \
	if [ ! -s $$log ]; then tail -n 30 $(METAL125_BUILD)/$(1).log; echo "metal125: FAIL revision on $(1) left no log"; exit 1; fi; \
	if [ "$$(grep -v '^- ' $$log | grep -v '^\s*$$' | tail -n 1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	  echo "metal125: FAIL revision passed on $(1)"; exit 1; fi; \
	grep -q "$(METAL125_FAULT_LINE)" $$log || { tail -n 30 $$log; echo "metal125: FAIL revision failed on $(1), but not by the fault"; exit 1; }; \
	{ echo "revision on $(1), $$log:"; grep '^ERROR' $$log | head -n 8; echo; } >> $(METAL125_FAULT_RECORD); \
	echo "metal125: revision fails on $(1): $$(grep -m 1 "$(METAL125_FAULT_LINE)" $$log)"
endef

# The revision case on the RTL of each earlier revision: release 1.0 for the first two, the fixed copy for
# the others
metal125-shows-fault: $(METAL125_COPY) $(FIX125_COPY)
	@rm -f $(METAL125_FAULT_RECORD)
	@$(call metal125_rtl_fails,aquifer_dcf,$(wildcard rtl/*.v))
	@$(call metal125_rtl_fails,aquifer_dcf_eco125,$(wildcard rtl/*.v))
	@$(call metal125_rtl_fails,aquifer_dcf_fix125,$(FIX125_RTL))
	@$(call metal125_rtl_fails,aquifer_dcf_spare125,$(FIX125_RTL))
	@echo "metal125: PASS the revision case fails on all four earlier revisions, lines in $(METAL125_FAULT_RECORD)"
