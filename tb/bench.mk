# Top-level bench of the block

BUILD ?= build
BENCH_DIR = $(BUILD)/bench
BENCH_TOP = aquifer_dcf_tb
BENCH_PERIOD_NS ?= 8.333

# BENCH_QUICK=1 compiles without optimization: about a minute instead of twelve, runs about three times slower
BENCH_QUICK ?=
BENCH_OPT = $(if $(BENCH_QUICK),-MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0)

# runs as name or name:seed
BENCH_RUNS ?= workload backpressure:1 reset_core reset_apb registers cuts neighbors window tree random:1 random:2
BENCH_FOUR_STATE_RUN ?= registers

BENCH_KIT_CELLS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
BENCH_KIT_SRAMS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
BENCH_KIT = \
	$(BENCH_KIT_CELLS)/sg13g2_stdcell.v \
	$(BENCH_KIT_CELLS)/sg13g2_udp.v \
	$(BENCH_KIT_SRAMS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(BENCH_KIT_SRAMS)/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
	$(BENCH_KIT_SRAMS)/RM_IHPSG13_1P_256x16_c2_bm_bist.v \
	$(BENCH_KIT_SRAMS)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	$(BENCH_KIT_SRAMS)/RM_IHPSG13_1P_512x16_c2_bm_bist.v \
	$(BENCH_KIT_SRAMS)/RM_IHPSG13_1P_512x64_c2_bm_bist.v

BENCH_DESIGN ?= $(wildcard rtl/*.v)
BENCH_SOURCES = tb/aquifer_dcf_tb_pkg.sv tb/aquifer_dcf_tb.sv tb/expiry_hold_check.sv
BENCH_FILES = $(BENCH_SOURCES) $(BENCH_DESIGN) $(BENCH_KIT)
BENCH_BINARY = $(BENCH_DIR)/verilator/V$(BENCH_TOP)

.PHONY: bench bench-build bench-runs bench-four-state

bench: bench-runs bench-four-state

bench-build: $(BENCH_BINARY)

# Build once for every run
$(BENCH_BINARY): $(BENCH_FILES)
	@test -n "$(PDK_ROOT)" || { echo "PDK_ROOT is not set"; exit 1; }
	@test -f rtl/aquifer_dcf.v || test -n "$(filter-out rtl/%,$(BENCH_DESIGN))" || { echo "no design to test"; exit 1; }
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing --build-jobs $(THREADS) $(BENCH_OPT) -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
		--timescale 1ns/1ps --top-module $(BENCH_TOP) -Mdir $(BENCH_DIR)/verilator \
		$(BENCH_FILES) > $(BENCH_DIR)/verilator-build.log 2>&1 \
		|| { tail -n 30 $(BENCH_DIR)/verilator-build.log; exit 1; }

# Each run passes only on its closing line
bench-runs: $(BENCH_BINARY)
	@failed=0; total=0; \
	for run in $(BENCH_RUNS); do \
		name=$${run%%:*}; seed=1; \
		case $$run in *:*) seed=$${run#*:};; esac; \
		log=$(BENCH_DIR)/$$name-$$seed.log; \
		start=$$(date +%s.%N); \
		$(BENCH_BINARY) +test=$$name +seed=$$seed +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
		status=$$?; \
		end=$$(date +%s.%N); \
		seconds=$$(echo "$$end - $$start" | bc); \
		total=$$(echo "$$total + $$seconds" | bc); \
		if [ $$status -eq 0 ] && [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] \
			&& ! grep -q 'BENCH FAIL' $$log; then verdict=pass; else verdict=FAIL; failed=$$((failed + 1)); fi; \
		printf '%-16s seed %-3s %6.2f s  %s\n' $$name $$seed $$seconds $$verdict; \
		grep -h '^FIGURE' $$log || true; \
		if [ $$verdict = FAIL ]; then grep -m 12 -A 12 '^ERROR' $$log | head -n 40; fi; \
	done; \
	printf 'bench: %s runs failed, %.2f s in all\n' $$failed $$total; \
	test $$failed -eq 0

# One run in four states
bench-four-state: $(BENCH_FILES)
	@test -n "$(BENCH_FOUR_STATE)" || { echo "no four-state simulator command (tools/bench.mk)"; exit 1; }
	mkdir -p $(BENCH_DIR)
	printf '%s\n' $(BENCH_FILES) > $(BENCH_DIR)/four-state.f
	$(call BENCH_FOUR_STATE,$(BENCH_DIR)/four-state.f,$(BENCH_TOP)) +test=$(BENCH_FOUR_STATE_RUN) +seed=1 \
		+period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/four-state.log 2>&1; \
		status=$$?; \
		grep -v '^- ' $(BENCH_DIR)/four-state.log | tail -n 8; \
		test $$status -eq 0 && [ "$$(grep -v '^- ' $(BENCH_DIR)/four-state.log | grep -v '^\s*$$' | tail -n 1)" = "BENCH PASS" ]

-include tools/bench.mk

# The sustained workload with its first shot at other cycles after the release of rst_n, at 22 clock periods.
# The clock period moves the core clock's edges against the register clock's, so the status wait after the
# releases, and with it the cycle of the first shot, ends at another core cycle; the block counts in core
# cycles alone. Prints the LATE count and the cycles for 1,000 shots of each run, then their ranges. A run
# that does not pass, or whose figures are missing, fails the target.
BENCH_START_PERIODS ?= 8.333 7.5 7.6 7.7 7.8 7.9 8.0 8.1 8.2 8.3 8.4 8.5 8.6 8.7 8.8 8.9 9.0 9.1 9.2 9.3 9.4 9.5
.PHONY: bench-workload-starts
bench-workload-starts: $(BENCH_BINARY)
	@failed=0; rm -f $(BENCH_DIR)/workload-starts.txt; \
	for period in $(BENCH_START_PERIODS); do \
		log=$(BENCH_DIR)/workload-start-$$period.log; \
		$(BENCH_BINARY) +test=workload +seed=1 +period_ns=$$period > $$log 2>&1; status=$$?; \
		cycles=$$(sed -n 's/^PROGRESS workload: \([0-9]*\) cycles from the first acceptance to the last.*/\1/p' $$log); \
		late=$$(sed -n 's/^FIGURE late_shots \([0-9]*\)$$/\1/p' $$log); \
		if [ $$status -ne 0 ] || [ "$$(grep -v '^- ' $$log | tail -n 1)" != "BENCH PASS" ] || [ -z "$$cycles" ] || [ -z "$$late" ]; then \
			echo "workload at $$period ns: FAIL, see $$log"; failed=$$((failed + 1)); continue; fi; \
		kshot=$$(awk -v cycles=$$cycles 'BEGIN { printf "%.1f", cycles * 1000 / 3999 }'); \
		echo "workload at $$period ns: $$late LATE, $$cycles cycles from the first acceptance to the last, $$kshot cycles for 1,000 shots"; \
		echo "$$late $$kshot" >> $(BENCH_DIR)/workload-starts.txt; \
	done; \
	test $$failed -eq 0 || { echo "bench: $$failed workload runs failed"; exit 1; }; \
	sort -n $(BENCH_DIR)/workload-starts.txt | awk 'NR == 1 { lo = $$1 } { hi = $$1 } END { printf "workload: %s to %s LATE shots in 4,000\n", lo, hi }'; \
	sort -n -k2 $(BENCH_DIR)/workload-starts.txt | awk 'NR == 1 { lo = $$2 } { hi = $$2 } END { printf "workload: %s to %s cycles for 1,000 shots\n", lo, hi }'
