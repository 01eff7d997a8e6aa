# Four-state and scan shift checks

CHECKS_BUILD := $(BUILD)/checks
CHECKS_RTL = $(or $(RTL_FILES),$(shell cat rtl/files.f 2>/dev/null))
CHECKS_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
CHECKS_SRAMS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CHECKS_KIT := \
	$(CHECKS_CELLS)/sg13g2_stdcell.v \
	$(CHECKS_CELLS)/sg13g2_udp.v \
	$(CHECKS_SRAMS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(CHECKS_SRAMS)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	$(CHECKS_SRAMS)/RM_IHPSG13_1P_512x16_c2_bm_bist.v \
	$(CHECKS_SRAMS)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	$(CHECKS_SRAMS)/RM_IHPSG13_1P_256x16_c2_bm_bist.v \
	$(CHECKS_SRAMS)/RM_IHPSG13_1P_64x64_c2_bm_bist.v
CHECKS_SYNTH_NETLIST := $(BUILD)/synth/aquifer_dcf.v
CHECKS_PLACED_NETLIST := $(BUILD)/equiv/placed.v
CHECKS_FINAL_NETLIST := $(CHECKS_BUILD)/final.v
CHECKS_STITCH_REPORT := $(BUILD)/flow/reports/scan_chains.rpt
CHECKS_SCAN_CELL := sg13g2_sdfrbpq_1
CHECKS_CHAINS := 8

# Bypassed flop of the broken chain: chain and place along it
CHECKS_BROKEN_CHAIN := 3
CHECKS_BROKEN_PLACE := 100

.PHONY: xcheck xcheck-rtl xcheck-synth xcheck-final xcheck-fault scan-check scan-check-final scan-check-fault

xcheck: xcheck-rtl xcheck-synth
	@echo "xcheck: PASS on the RTL and the synthesized netlist"

xcheck-rtl: tb/checks/xcheck_tb.v $(CHECKS_RTL)
	$(call xcheck_run,rtl,$(CHECKS_RTL) $(CHECKS_KIT),the RTL)

xcheck-synth: tb/checks/xcheck_tb.v $(CHECKS_SYNTH_NETLIST)
	$(call xcheck_run,synth,$(CHECKS_SYNTH_NETLIST) $(CHECKS_KIT),the synthesized netlist)

# Must fail: the RTL with the reset of apb_pslverr removed
xcheck-fault: tb/checks/xcheck_tb.v $(CHECKS_RTL)
	@mkdir -p $(CHECKS_BUILD)/fault_rtl
	@sed '/slave_error <= 1.b0;/d' rtl/apb_registers.v > $(CHECKS_BUILD)/fault_rtl/apb_registers.v
	@if cmp -s rtl/apb_registers.v $(CHECKS_BUILD)/fault_rtl/apb_registers.v; then \
	  echo "xcheck: FAIL fault: no reset was removed"; exit 1; fi
	@echo "xcheck: fault: the reset of slave_error is removed in $(CHECKS_BUILD)/fault_rtl/apb_registers.v"
	$(call xcheck_run,fault,$(subst rtl/apb_registers.v,$(CHECKS_BUILD)/fault_rtl/apb_registers.v,$(CHECKS_RTL)) $(CHECKS_KIT),the RTL with one reset removed)

scan-check: tb/checks/scan_tb.v scripts/scan_chains.tcl $(CHECKS_PLACED_NETLIST)
	$(call scan_run,placed,$(CHECKS_PLACED_NETLIST))

# Write the netlist of the final layout, fill and taps aside
$(CHECKS_FINAL_NETLIST): $(BUILD)/flow/final.odb scripts/write_netlist.tcl
	@mkdir -p $(@D)
	@NETLIST_DATABASE=$< NETLIST_OUTPUT=$@ $(PNR) scripts/write_netlist.tcl > $(CHECKS_BUILD)/final_netlist.log 2>&1 \
	  || { tail -20 $(CHECKS_BUILD)/final_netlist.log; echo "scan: FAIL no netlist from $<"; rm -f $@; exit 1; }
	@echo "scan: final netlist $@"

scan-check-final: tb/checks/scan_tb.v scripts/scan_chains.tcl $(CHECKS_FINAL_NETLIST)
	$(call scan_run,final,$(CHECKS_FINAL_NETLIST))

xcheck-final: tb/checks/xcheck_tb.v $(CHECKS_FINAL_NETLIST)
	$(call xcheck_run,final,$(CHECKS_FINAL_NETLIST) $(CHECKS_KIT),the netlist of the routed layout)

# Must fail: the placed netlist with one flop of a chain bypassed
scan-check-fault: tb/checks/scan_tb.v scripts/scan_chains.tcl scripts/netlist_rewire.tcl $(CHECKS_PLACED_NETLIST)
	@mkdir -p $(CHECKS_BUILD)/fault_scan
	@tclsh scripts/scan_chains.tcl $(CHECKS_PLACED_NETLIST) $(CHECKS_CHAINS) $(CHECKS_SCAN_CELL) \
	  $(CHECKS_BUILD)/fault_scan/good_lengths.f $(CHECKS_BUILD)/fault_scan/good_order.txt > $(CHECKS_BUILD)/fault_scan/good_trace.log 2>&1 \
	  || { cat $(CHECKS_BUILD)/fault_scan/good_trace.log; echo "scan: FAIL fault: the placed netlist itself does not trace"; exit 1; }
	@bypassed=$$(awk '$$1 == $(CHECKS_BROKEN_CHAIN) && $$2 == $(CHECKS_BROKEN_PLACE) { print $$3 }' $(CHECKS_BUILD)/fault_scan/good_order.txt); \
	  next=$$(awk '$$1 == $(CHECKS_BROKEN_CHAIN) && $$2 == $(CHECKS_BROKEN_PLACE) + 1 { print $$3 }' $(CHECKS_BUILD)/fault_scan/good_order.txt); \
	  feed=$$(awk '$$1 == $(CHECKS_BROKEN_CHAIN) && $$2 == $(CHECKS_BROKEN_PLACE) { print $$4 }' $(CHECKS_BUILD)/fault_scan/good_order.txt); \
	  test -n "$$next" || { echo "scan: FAIL fault: chain $(CHECKS_BROKEN_CHAIN) is too short to break"; exit 1; }; \
	  echo "scan: fault: $$bypassed, flop $(CHECKS_BROKEN_PLACE) of chain $(CHECKS_BROKEN_CHAIN), bypassed"; \
	  tclsh scripts/netlist_rewire.tcl $(CHECKS_PLACED_NETLIST) $(CHECKS_BUILD)/fault_scan/broken.v "$$next" SCD "$$feed"
	$(call scan_run,fault,$(CHECKS_BUILD)/fault_scan/broken.v)

# Run the four-state bench on one design; only a clean exit with a PASS line passes
define xcheck_run
	@rm -rf $(CHECKS_BUILD)/xcheck_$(1)/sim.log
	@mkdir -p $(CHECKS_BUILD)/xcheck_$(1)
	@printf '%s\n' tb/checks/xcheck_tb.v $(2) > $(CHECKS_BUILD)/xcheck_$(1)/files.f
	@echo "xcheck: $(1): four-state run on $(3)"
	@start=$$(date +%s); \
	  $(call CHECK_SIM,$(CHECKS_BUILD)/xcheck_$(1)/files.f,xcheck_tb) > $(CHECKS_BUILD)/xcheck_$(1)/sim.log 2>&1; \
	  status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  grep '^xcheck: ' $(CHECKS_BUILD)/xcheck_$(1)/sim.log | grep -v '^xcheck: \(PASS\|FAIL\)' | sed 's/^xcheck: /xcheck: $(1): /'; \
	  if [ $$status -eq 0 ] && [ "$$(grep '^xcheck: ' $(CHECKS_BUILD)/xcheck_$(1)/sim.log | tail -n 1)" = "xcheck: PASS" ]; then \
	    echo "xcheck: PASS $(1): no control output unknown after reset ($$seconds s)"; \
	  else \
	    grep -q '^xcheck: ' $(CHECKS_BUILD)/xcheck_$(1)/sim.log || tail -n 20 $(CHECKS_BUILD)/xcheck_$(1)/sim.log; \
	    echo "xcheck: FAIL $(1): $$(grep '^xcheck: FAIL' $(CHECKS_BUILD)/xcheck_$(1)/sim.log | sed 's/^xcheck: FAIL //'), exit $$status ($$seconds s), see $(CHECKS_BUILD)/xcheck_$(1)/sim.log"; \
	    exit 1; \
	  fi
endef

# Trace the chains, then shift a pattern through them; every step runs, and any fault fails
# arguments: run name, netlist, and the stitch report of a layout other than the released one
define scan_run
	@rm -rf $(CHECKS_BUILD)/scan_$(1)
	@mkdir -p $(CHECKS_BUILD)/scan_$(1)
	@echo "scan: $(1): tracing the chains of $(2)"
	@start=$$(date +%s); failed=0; \
	  report=$$(test -f $(or $(3),$(CHECKS_STITCH_REPORT)) && echo $(or $(3),$(CHECKS_STITCH_REPORT))); \
	  test -n "$$report" || echo "scan: $(1): no stitch report, so the traced lengths are expected"; \
	  tclsh scripts/scan_chains.tcl $(2) $(CHECKS_CHAINS) $(CHECKS_SCAN_CELL) \
	    $(CHECKS_BUILD)/scan_$(1)/lengths.f $(CHECKS_BUILD)/scan_$(1)/order.txt $$report > $(CHECKS_BUILD)/scan_$(1)/trace.log 2>&1 || failed=1; \
	  sed 's/^scan_chains: /scan: $(1): trace: /' $(CHECKS_BUILD)/scan_$(1)/trace.log; \
	  if [ -s $(CHECKS_BUILD)/scan_$(1)/lengths.f ]; then \
	    printf '%s\n' tb/checks/scan_tb.v $(2) $(CHECKS_KIT) > $(CHECKS_BUILD)/scan_$(1)/files.f; \
	    echo "scan: $(1): shifting with scan_en and test_mode at 1"; \
	    $(call CHECK_SIM,$(CHECKS_BUILD)/scan_$(1)/files.f,scan_tb) $$(cat $(CHECKS_BUILD)/scan_$(1)/lengths.f) > $(CHECKS_BUILD)/scan_$(1)/sim.log 2>&1 || failed=1; \
	    grep '^scan: ' $(CHECKS_BUILD)/scan_$(1)/sim.log | grep -v '^scan: \(PASS\|FAIL\) [0-9]' | sed 's/^scan: /scan: $(1): shift: /'; \
	    grep -q '^scan: PASS' $(CHECKS_BUILD)/scan_$(1)/sim.log || { failed=1; grep -q '^scan: ' $(CHECKS_BUILD)/scan_$(1)/sim.log || tail -n 20 $(CHECKS_BUILD)/scan_$(1)/sim.log; }; \
	  else \
	    echo "scan: $(1): no lengths to shift against"; failed=1; \
	  fi; \
	  seconds=$$(( $$(date +%s) - start )); \
	  if [ $$failed -eq 0 ]; then \
	    echo "scan: PASS $(1): $(CHECKS_CHAINS) chains shift their pattern out unchanged after their length ($$seconds s)"; \
	  else \
	    echo "scan: FAIL $(1): see $(CHECKS_BUILD)/scan_$(1)/trace.log and sim.log ($$seconds s)"; exit 1; \
	  fi
endef

# Stage checks on planted faults: a constraint that matches nothing, an untimed output, a turned and an
# overlapping macro, and a cut supply pin, each of which must stop the check
STAGE_FAULTS := $(CHECKS_BUILD)/stage_faults
.PHONY: stage-check-faults
stage-check-faults: $(BUILD)/flow/grid.odb scripts/stage_check_faults.tcl
	@mkdir -p $(STAGE_FAULTS)
	@for fault in unmatched untimed; do \
	  sed -f tests/cases/stage_$$fault.sed $(FUNC_SDC) > $(STAGE_FAULTS)/stage_$$fault.sdc; \
	  if cmp -s $(FUNC_SDC) $(STAGE_FAULTS)/stage_$$fault.sdc; then echo "stage_check: $$fault planted nothing"; exit 1; fi; \
	done
	@STAGE_INPUT=$(BUILD)/flow/grid.odb SDC_FILE=$(FUNC_SDC) FAULT_FOLDER=$(STAGE_FAULTS) \
	  $(PNR) scripts/stage_check_faults.tcl > $(STAGE_FAULTS)/run.log 2>&1; status=$$?; \
	  grep "^stage_check:" $(STAGE_FAULTS)/run.log; \
	  test $$status -eq 0 && grep -q "^stage_check: PASS" $(STAGE_FAULTS)/run.log \
	  || { tail -20 $(STAGE_FAULTS)/run.log; exit 1; }

# The faults of the four-state and scan checks, each of which must end in that check's FAIL line
.PHONY: check-faults-caught
check-faults-caught:
	@mkdir -p $(CHECKS_BUILD)
	@for target in xcheck-fault scan-check-fault; do \
	  check=$${target%%-*}; check=$${check%-check}; \
	  if $(MAKE) --no-print-directory $$target > $(CHECKS_BUILD)/$$target-caught.log 2>&1; then \
	    cat $(CHECKS_BUILD)/$$target-caught.log; echo "checks: $$target passed, so its fault was missed"; exit 1; fi; \
	  line=$$(grep -m1 "^$$check: FAIL fault" $(CHECKS_BUILD)/$$target-caught.log) \
	    || { tail -20 $(CHECKS_BUILD)/$$target-caught.log; echo "checks: $$target failed without the check's verdict"; exit 1; }; \
	  echo "checks: $$target caught, $$line"; \
	done
