# Copy of the RTL and bench with the bench cases of the first piece's tag

# The RTL holds the tag fix of the first piece itself, so only the bench cases are patched in. The ECO's RTL
# patch, eco/fix125_rtl.patch, is kept as the record of the functional ECO and is no longer applied.
FIX125_BUILD := $(BUILD)/fix125
FIX125_PATCHES := eco/fix125_tests.patch
FIX125_BENCH_SOURCES := tb/aquifer_dcf_tb_pkg.sv tb/aquifer_dcf_tb.sv tb/expiry_hold_check.sv
FIX125_INPUTS := $(FIX125_PATCHES) eco/fix125.mk $(wildcard rtl/*.v) $(FIX125_BENCH_SOURCES) design.json
FIX125_COPY := $(FIX125_BUILD)/copy.done
FIX125_RTL := $(patsubst rtl/%,$(FIX125_BUILD)/rtl/%,$(wildcard rtl/*.v))
FIX125_TB := $(addprefix $(FIX125_BUILD)/,$(FIX125_BENCH_SOURCES))

# The bench as the design's description runs it, without the slot check that binds into the window manager
FIX125_PORT_TB := $(filter-out %/expiry_hold_check.sv,$(FIX125_TB))

# Runs of the patched bench, as name or name:seed
FIX125_NEW_RUNS := first_piece first_piece_full
FIX125_BENCH_RUNS ?= $(BENCH_RUNS) $(FIX125_NEW_RUNS)

.PHONY: fix125-copy fix125-bench fix125-bench-runs
fix125-copy: $(FIX125_COPY)

# Redo the copy when the content of the patches, of the files that they patch, or of this recipe changes
$(FIX125_BUILD)/copy.sum: $(FIX125_INPUTS) FORCE
	@mkdir -p $(@D)
	@{ for file in $(FIX125_INPUTS); do sha256sum < $$file; done; echo $(FIX125_INPUTS); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "fix125: patches or sources changed"; fi

# Copy the RTL, the bench and the design description, patch them, and point the copy's description at the copy
$(FIX125_COPY): $(FIX125_BUILD)/copy.sum
	@rm -rf $(FIX125_BUILD)/rtl $(FIX125_BUILD)/tb $(FIX125_BUILD)/design.json $@
	@mkdir -p $(FIX125_BUILD)/rtl $(FIX125_BUILD)/tb
	@cp rtl/*.v $(FIX125_BUILD)/rtl/
	@cp $(FIX125_BENCH_SOURCES) $(FIX125_BUILD)/tb/
	@cp design.json $(FIX125_BUILD)/design.json
	@for patch in $(FIX125_PATCHES); do \
	  echo "fix125: applying $$patch"; \
	  patch -p1 --batch --fuzz=0 --no-backup-if-mismatch -d $(FIX125_BUILD) < $$patch \
	    || { echo "fix125: $$patch does not apply"; exit 1; }; \
	done
	@sed -i 's#"\(rtl\|tb\)/#"$(FIX125_BUILD)/\1/#g' $(FIX125_BUILD)/design.json
	@python3 -c 'import json, os, sys; d = json.load(open(sys.argv[1])); \
	  wrong = [f for f in d["files"] + d["bench"]["files"] if not (f.startswith(sys.argv[2]) and os.path.isfile(f))]; \
	  sys.exit("fix125: the copy of design.json names files outside the copy: " + " ".join(wrong) if wrong else 0)' \
	  $(FIX125_BUILD)/design.json $(FIX125_BUILD)/
	@touch $@
	@echo "fix125: patched RTL, bench and design description in $(FIX125_BUILD)"

# Every bench run on the patched RTL, the new ones too, then the four-state run
fix125-bench: $(FIX125_COPY)
	@$(MAKE) --no-print-directory bench BENCH_DIR=$(FIX125_BUILD)/bench BENCH_DESIGN="$(FIX125_RTL)" \
	  BENCH_SOURCES="$(FIX125_TB)" BENCH_RUNS="$(FIX125_BENCH_RUNS)"

# The runs alone, a planted fault's command among them
fix125-bench-runs: $(FIX125_COPY)
	@$(MAKE) --no-print-directory bench-runs BENCH_DIR=$(FIX125_BUILD)/bench BENCH_DESIGN="$(FIX125_RTL)" \
	  BENCH_SOURCES="$(FIX125_TB)" BENCH_RUNS="$(FIX125_BENCH_RUNS)"
