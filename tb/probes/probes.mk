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
