# Bench builds with a probe bound into the block, outside the sign-off bench

PROBE_DIR = $(BENCH_DIR)/late-causes
PROBE_BINARY = $(PROBE_DIR)/verilator/V$(BENCH_TOP)
PROBE_FILES = $(BENCH_FILES) tb/probes/late_causes.sv

.PHONY: late-causes

$(PROBE_BINARY): $(PROBE_FILES)
	@test -n "$(PDK_ROOT)" || { echo "PDK_ROOT is not set"; exit 1; }
	mkdir -p $(PROBE_DIR)
	verilator --binary --timing --build-jobs 4 $(BENCH_OPT) -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
		--timescale 1ns/1ps --top-module $(BENCH_TOP) -Mdir $(PROBE_DIR)/verilator \
		$(PROBE_FILES) > $(PROBE_DIR)/verilator-build.log 2>&1 \
		|| { tail -n 30 $(PROBE_DIR)/verilator-build.log; exit 1; }

# Run the sustained workload and count its LATE shots by the step that gave up
late-causes: $(PROBE_BINARY)
	@echo "late-causes: running the workload with the probe"
	@$(PROBE_BINARY) +test=workload +seed=1 +period_ns=$(BENCH_PERIOD_NS) > $(PROBE_DIR)/workload.log 2>&1; \
		status=$$?; \
		grep -h '^FIGURE\|^SUMMARY\|^PROBE' $(PROBE_DIR)/workload.log; \
		test $$status -eq 0 && [ "$$(grep -v '^- ' $(PROBE_DIR)/workload.log | grep -v '^PROBE' | tail -n 1)" = "BENCH PASS" ]

# The sustained workload with its first shot held back to each of START_HOLDS cycles after the release of
# rst_n. A hold at or below the bench's own first acceptance leaves the run as it is. Prints the cycle of the
# first acceptance, the LATE count and the cycles for 1,000 shots of each run, then their ranges. A run that
# does not pass, or whose figures are missing, fails the target.
START_DIR = $(BENCH_DIR)/start-cycles
START_BINARY = $(START_DIR)/verilator/V$(BENCH_TOP)
START_FILES = $(BENCH_FILES) tb/probes/start_cycle.sv
START_HOLDS ?= $(shell seq 0 150)
START_JOBS ?= 8

.PHONY: workload-start-cycles

$(START_BINARY): $(START_FILES)
	@test -n "$(PDK_ROOT)" || { echo "PDK_ROOT is not set"; exit 1; }
	mkdir -p $(START_DIR)
	verilator --binary --timing --build-jobs $(THREADS) $(BENCH_OPT) -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
		--timescale 1ns/1ps --top-module $(BENCH_TOP) -Mdir $(START_DIR)/verilator \
		$(START_FILES) > $(START_DIR)/verilator-build.log 2>&1 \
		|| { tail -n 30 $(START_DIR)/verilator-build.log; exit 1; }

workload-start-cycles: $(START_BINARY)
	@rm -f $(START_DIR)/runs.txt
	@printf '%s\n' $(START_HOLDS) | xargs -P $(START_JOBS) -I{} sh -c \
		'$(START_BINARY) +test=workload +seed=1 +period_ns=$(BENCH_PERIOD_NS) +start_hold={} > $(START_DIR)/hold-{}.log 2>&1; echo $$? > $(START_DIR)/hold-{}.status'
	@failed=0; for hold in $(START_HOLDS); do \
		log=$(START_DIR)/hold-$$hold.log; \
		first=$$(sed -n 's/^PROBE first shot accepted \([0-9]*\) clk cycles after the release of rst_n$$/\1/p' $$log); \
		cycles=$$(sed -n 's/^PROGRESS workload: \([0-9]*\) cycles from the first acceptance to the last.*/\1/p' $$log); \
		late=$$(sed -n 's/^FIGURE late_shots \([0-9]*\)$$/\1/p' $$log); \
		if [ "$$(cat $(START_DIR)/hold-$$hold.status)" != 0 ] || [ "$$(grep -v '^- ' $$log | grep -v '^PROBE' | tail -n 1)" != "BENCH PASS" ] \
			|| [ -z "$$first" ] || [ -z "$$cycles" ] || [ -z "$$late" ]; then \
			echo "hold $$hold: FAIL, see $$log"; failed=$$((failed + 1)); continue; fi; \
		kshot=$$(awk -v cycles=$$cycles 'BEGIN { printf "%.1f", cycles * 1000 / 3999 }'); \
		echo "$$first $$late $$cycles $$kshot" >> $(START_DIR)/runs.txt; \
	done; \
	test $$failed -eq 0 || { echo "workload-start-cycles: $$failed runs failed"; exit 1; }; \
	sort -n -u $(START_DIR)/runs.txt > $(START_DIR)/starts.txt; \
	awk '{ printf "first shot at %s: %s LATE, %s cycles from the first acceptance to the last, %s cycles for 1,000 shots\n", $$1, $$2, $$3, $$4 }' $(START_DIR)/starts.txt; \
	awk 'NR == 1 { f0 = $$1; l0 = $$2; l1 = $$2; k0 = $$4; k1 = $$4 } \
		{ f1 = $$1; if ($$2 < l0) l0 = $$2; if ($$2 > l1) l1 = $$2; if ($$4 < k0) k0 = $$4; if ($$4 > k1) k1 = $$4 } \
		END { printf "workload: first shot at %s to %s cycles after the release (%d starts): %s to %s LATE shots in 4,000, %s to %s cycles for 1,000 shots\n", f0, f1, NR, l0, l1, k0, k1 }' \
		$(START_DIR)/starts.txt
