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

# Netlist of the routed 125 MHz layout of release 1.0
FIX125_BASE_NETLIST ?= $(BUILD)/eco/final.v
FIX125_FAULT_RECORD := $(FIX125_BUILD)/shows_fault.txt

.PHONY: fix125-copy fix125-bench fix125-bench-runs fix125-shows-fault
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

# Judge a run of a new case on release 1.0: it must fail, with the fault's line, which the record keeps
# arguments: run, log, expected line, what the design is
define fix125_judge
	if [ ! -s $(2) ]; then echo "fix125: FAIL $(1) on $(4) left no log"; exit 1; fi; \
	if [ "$$(grep -v '^- ' $(2) | grep -v '^\s*$$' | tail -n 1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(2); then \
	  echo "fix125: FAIL $(1) passed on $(4)"; exit 1; fi; \
	grep -q "$(3)" $(2) || { tail -n 30 $(2); echo "fix125: FAIL $(1) failed on $(4), but not by the fault"; exit 1; }; \
	{ echo "$(1) on $(4), $(2):"; grep -A 2 '^ERROR' $(2) | head -n 12; echo; } >> $(FIX125_FAULT_RECORD); \
	echo "fix125: $(1) fails on $(4): $$(grep -m 1 "$(3)" $(2))"
endef

# Run a new case through the bench's own runner on an RTL of release 1.0
# arguments: folder, run, design files, bench files, expected line, what the design is
define fix125_rtl_fails
	$(MAKE) --no-print-directory bench-runs BENCH_DIR=$(FIX125_BUILD)/$(1) BENCH_DESIGN="$(3)" \
	  BENCH_SOURCES="$(4)" BENCH_RUNS=$(2) > $(FIX125_BUILD)/$(1).log 2>&1; \
	$(call fix125_judge,$(2),$(FIX125_BUILD)/$(1)/$(2)-1.log,$(5),$(6))
endef

# The new cases on release 1.0: both on its RTL, the port case also on its 125 MHz netlist. The netlist runs
# in the four-state simulator, as the project's other netlist checks do. Verilator leaves the delayed reset
# net of the kit flops' recovery check undriven, so every flop of a netlist would stay in reset.
FIX125_NETLIST_RUN := $(FIX125_BUILD)/base_netlist
fix125-shows-fault: $(FIX125_COPY)
	@test -f $(FIX125_BASE_NETLIST) || { echo "fix125: FAIL no netlist at $(FIX125_BASE_NETLIST) (make eco)"; exit 1; }
	@rm -f $(FIX125_FAULT_RECORD)
	@$(call fix125_rtl_fails,base_rtl,first_piece,$(wildcard rtl/*.v),$(FIX125_TB),ERROR expiry hold: slot,the RTL of release 1.0 with the slot check)
	@$(call fix125_rtl_fails,base_rtl_ports,first_piece_full,$(wildcard rtl/*.v),$(FIX125_PORT_TB),reported WINDOW_FULL,the RTL of release 1.0 at its ports)
	@rm -rf $(FIX125_NETLIST_RUN)
	@mkdir -p $(FIX125_NETLIST_RUN)
	@printf '%s\n' $(FIX125_PORT_TB) $(FIX125_BASE_NETLIST) $(BENCH_KIT) > $(FIX125_NETLIST_RUN)/files.f
	@$(call CHECK_SIM,$(FIX125_NETLIST_RUN)/files.f,$(BENCH_TOP)) +test=first_piece_full +seed=1 +period_ns=$(BENCH_PERIOD_NS) \
	  > $(FIX125_NETLIST_RUN)/first_piece_full-1.log 2>&1; \
	$(call fix125_judge,first_piece_full,$(FIX125_NETLIST_RUN)/first_piece_full-1.log,reported WINDOW_FULL,the 125 MHz netlist of release 1.0)
	@echo "fix125: PASS every new case fails on release 1.0, lines in $(FIX125_FAULT_RECORD)"
