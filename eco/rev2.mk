# Second stepping: patched RTL and bench

REV2_BUILD := $(BUILD)/rev2
REV2_OWN_PATCHES := eco/rev2_rtl.patch eco/rev2_tests.patch
REV2_PATCHES := $(METAL125_PATCHES) $(wildcard $(REV2_OWN_PATCHES))
REV2_INPUTS := $(REV2_PATCHES) eco/rev2.mk $(wildcard rtl/*.v) $(FIX125_BENCH_SOURCES) design.json
REV2_COPY := $(REV2_BUILD)/copy.done
REV2_RTL := $(patsubst rtl/%,$(REV2_BUILD)/rtl/%,$(wildcard rtl/*.v))
REV2_TB := $(addprefix $(REV2_BUILD)/,$(FIX125_BENCH_SOURCES))

# Runs of the patched bench, as name or name:seed
REV2_NEW_RUNS ?= wait_chain store_after_loss read_meets_write read_waits_piece
REV2_BENCH_RUNS ?= $(METAL125_BENCH_RUNS) $(REV2_NEW_RUNS)

.PHONY: rev2-copy rev2-bench rev2-bench-runs
rev2-copy: $(REV2_COPY)

# Redo the copy when the content of the patches, of the files that they patch, or of this recipe changes
$(REV2_BUILD)/copy.sum: $(REV2_INPUTS) FORCE
	@mkdir -p $(@D)
	@{ for file in $(REV2_INPUTS); do sha256sum < $$file; done; echo $(REV2_INPUTS); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "rev2: patches or sources changed"; fi

# Copy the RTL, the bench and the design description, patch them, and point the copy's description at the copy
$(REV2_COPY): $(REV2_BUILD)/copy.sum
	@for patch in $(REV2_OWN_PATCHES); do test -s $$patch || { echo "rev2: $$patch is missing"; exit 1; }; done
	@rm -rf $(REV2_BUILD)/rtl $(REV2_BUILD)/tb $(REV2_BUILD)/design.json $@
	@mkdir -p $(REV2_BUILD)/rtl $(REV2_BUILD)/tb
	@cp rtl/*.v $(REV2_BUILD)/rtl/
	@cp $(FIX125_BENCH_SOURCES) $(REV2_BUILD)/tb/
	@cp design.json $(REV2_BUILD)/design.json
	@for patch in $(REV2_PATCHES); do \
	  echo "rev2: applying $$patch"; \
	  patch -p1 --batch --fuzz=0 --no-backup-if-mismatch -d $(REV2_BUILD) < $$patch \
	    || { echo "rev2: $$patch does not apply"; exit 1; }; \
	done
	@sed -i 's#"\(rtl\|tb\)/#"$(REV2_BUILD)/\1/#g' $(REV2_BUILD)/design.json
	@python3 -c 'import json, os, sys; d = json.load(open(sys.argv[1])); \
	  wrong = [f for f in d["files"] + d["bench"]["files"] if not (f.startswith(sys.argv[2]) and os.path.isfile(f))]; \
	  sys.exit("rev2: the copy of design.json names files outside the copy: " + " ".join(wrong) if wrong else 0)' \
	  $(REV2_BUILD)/design.json $(REV2_BUILD)/
	@touch $@
	@echo "rev2: patched RTL, bench and design description in $(REV2_BUILD)"

# Every bench run on the patched RTL, the new cases too, then the four-state run
rev2-bench: $(REV2_COPY)
	@$(MAKE) --no-print-directory bench BENCH_DIR=$(REV2_BUILD)/bench BENCH_DESIGN="$(REV2_RTL)" \
	  BENCH_SOURCES="$(REV2_TB)" BENCH_RUNS="$(REV2_BENCH_RUNS)"

# The runs alone
rev2-bench-runs: $(REV2_COPY)
	@$(MAKE) --no-print-directory bench-runs BENCH_DIR=$(REV2_BUILD)/bench BENCH_DESIGN="$(REV2_RTL)" \
	  BENCH_SOURCES="$(REV2_TB)" BENCH_RUNS="$(REV2_BENCH_RUNS)"
