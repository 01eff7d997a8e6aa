# Probe of the second stepping, which the build no longer includes

# Second stepping: the same workload on the patched copy, with the waits of the shot writes at the window port
REV2_PROBE_DIR = $(REV2_BUILD)/bench/rev2-waits
REV2_PROBE_BINARY = $(REV2_PROBE_DIR)/verilator/V$(BENCH_TOP)
REV2_PROBE_FILES = $(REV2_TB) $(REV2_RTL) $(BENCH_KIT) tb/probes/rev2_waits.sv

.PHONY: rev2-waits

$(REV2_PROBE_BINARY): $(REV2_COPY) tb/probes/rev2_waits.sv
	@test -n "$(PDK_ROOT)" || { echo "PDK_ROOT is not set"; exit 1; }
	mkdir -p $(REV2_PROBE_DIR)
	verilator --binary --timing --build-jobs 4 $(BENCH_OPT) -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
		--timescale 1ns/1ps --top-module $(BENCH_TOP) -Mdir $(REV2_PROBE_DIR)/verilator \
		$(REV2_PROBE_FILES) > $(REV2_PROBE_DIR)/verilator-build.log 2>&1 \
		|| { tail -n 30 $(REV2_PROBE_DIR)/verilator-build.log; exit 1; }

# Run the sustained workload and count the shot write waits and the LATE shots by the step that gave up
rev2-waits: $(REV2_PROBE_BINARY)
	@echo "rev2-waits: running the workload with the probe"
	@$(REV2_PROBE_BINARY) +test=workload +seed=1 +period_ns=$(BENCH_PERIOD_NS) > $(REV2_PROBE_DIR)/workload.log 2>&1; \
		status=$$?; \
		grep -h '^FIGURE\|^SUMMARY\|^PROBE' $(REV2_PROBE_DIR)/workload.log; \
		test $$status -eq 0 && [ "$$(grep -v '^- ' $(REV2_PROBE_DIR)/workload.log | grep -v '^PROBE' | tail -n 1)" = "BENCH PASS" ]
