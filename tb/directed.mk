# Directed testbench of the reported faults

DIRECTED_DIR ?= $(BUILD)/directed
DIRECTED_TOP = directed_tb
DIRECTED_PERIOD_NS ?= 8.333

# DIRECTED_QUICK=1 (or BENCH_QUICK=1) compiles without optimization
DIRECTED_QUICK ?= $(BENCH_QUICK)
DIRECTED_OPT = $(if $(DIRECTED_QUICK),-MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0)

DIRECTED_RUNS ?= store_cut_entry suspect_pair dense_alone dense_cached store_wait lane_wait bank_wait zero_width \
	status_ready short_core_reset piece_slot_reuse

# The design's files as design.json names them, or another RTL list such as a patched copy
DIRECTED_DESIGN ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
DIRECTED_SOURCES = tb/aquifer_dcf_tb_pkg.sv tb/directed_tb.sv

# A list given as $$(ls ...) on the command line holds newlines
define directed_newline


endef
DIRECTED_DESIGN_FILES = $(strip $(subst $(directed_newline), ,$(DIRECTED_DESIGN)))
DIRECTED_FILES = $(DIRECTED_SOURCES) $(DIRECTED_DESIGN_FILES) $(BENCH_KIT)
DIRECTED_BINARY = $(DIRECTED_DIR)/verilator/V$(DIRECTED_TOP)

.PHONY: directed directed-build directed-list

directed-build: $(DIRECTED_BINARY)

# Rewrite the file list only when it changes, so that another design list rebuilds the bench
$(DIRECTED_DIR)/files.list: directed-list
	@mkdir -p $(@D)
	@printf '%s\n' $(DIRECTED_FILES) $(DIRECTED_OPT) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

# Build once for every run
$(DIRECTED_BINARY): $(DIRECTED_FILES) $(DIRECTED_DIR)/files.list
	@test -n "$(PDK_ROOT)" || { echo "PDK_ROOT is not set"; exit 1; }
	@test -n "$(DIRECTED_DESIGN_FILES)" || { echo "no design to test"; exit 1; }
	@echo "directed: building $(DIRECTED_TOP) on $(words $(DIRECTED_DESIGN_FILES)) design files"
	@start=$$(date +%s); \
	verilator --binary --timing --build-jobs $(THREADS) $(DIRECTED_OPT) -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
		--timescale 1ns/1ps --top-module $(DIRECTED_TOP) -Mdir $(DIRECTED_DIR)/verilator \
		$(DIRECTED_FILES) > $(DIRECTED_DIR)/verilator-build.log 2>&1 \
		|| { tail -n 30 $(DIRECTED_DIR)/verilator-build.log; exit 1; }; \
	echo "directed: built in $$(( $$(date +%s) - start )) s"

# Each run passes only on its closing line
directed: $(DIRECTED_BINARY)
	@failed=0; total=0; \
	for name in $(DIRECTED_RUNS); do \
		log=$(DIRECTED_DIR)/$$name.log; \
		start=$$(date +%s.%N); \
		$(DIRECTED_BINARY) +test=$$name +period_ns=$(DIRECTED_PERIOD_NS) > $$log 2>&1; \
		status=$$?; \
		end=$$(date +%s.%N); \
		seconds=$$(echo "$$end - $$start" | bc); \
		total=$$(echo "$$total + $$seconds" | bc); \
		if [ $$status -eq 0 ] && [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] \
			&& ! grep -q 'BENCH FAIL' $$log; then verdict=pass; else verdict=FAIL; failed=$$((failed + 1)); fi; \
		printf '%-18s %7.2f s  %s\n' $$name $$seconds $$verdict; \
		if [ $$verdict = FAIL ]; then grep -m 12 '^ERROR' $$log; fi; \
	done; \
	printf 'directed: %s of %s runs failed, %.2f s in all\n' $$failed $(words $(DIRECTED_RUNS)) $$total; \
	test $$failed -eq 0
