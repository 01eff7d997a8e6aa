# Derivative in a smaller outline: the next stepping's function at 125 MHz in a fixed core, with spare cells

COMPACT125_BUILD := $(BUILD)/compact125
COMPACT125_SYNTH := $(COMPACT125_BUILD)/synth
COMPACT125_SYNTH_NETLIST := $(COMPACT125_SYNTH)/$(TOP).v
COMPACT125_SYNTH_SDC := $(COMPACT125_SYNTH)/func.sdc
COMPACT125_REVISION := $(COMPACT125_BUILD)/revision
COMPACT125_NETLIST := $(COMPACT125_REVISION)/$(TOP).v
COMPACT125_LAYOUT := $(COMPACT125_BUILD)/layout

# Folder of the derivative's signed-off layout: final.odb, final.def, final.gds, final.v and final_CORNER.spef
COMPACT125_FINAL := $(COMPACT125_LAYOUT)
COMPACT125_SETTINGS := flow/compact125_settings.tcl
COMPACT125_SIGNOFF_CONFIG := signoff/aquifer_dcf_compact125.toml
COMPACT125_PERIOD := 8.0

# The released layout whose pin order the derivative keeps
COMPACT125_PIN_ORDER := $(PLACED_DEF)

.PHONY: compact125 compact125-synth compact125-layout compact125-stage-%

compact125: compact125-layout compact125-revision-proved compact125-final-proved
compact125-synth: $(COMPACT125_SYNTH_NETLIST)

# Synthesize the metal-only revision's patched RTL with the functional constraints at the derivative's clock
INPUTS_compact125_synth = $(METAL125_SYNTH_RTL) $(FUNC_SDC) $(TOOL_FILES)
$(COMPACT125_SYNTH)/synth.sum: $(INPUTS_compact125_synth) FORCE
	@mkdir -p $(@D)
	@{ for file in $(INPUTS_compact125_synth); do sha256sum < $$file; done; echo $(INPUTS_compact125_synth) $(COMPACT125_PERIOD); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "compact125: synthesis inputs changed"; fi

$(COMPACT125_SYNTH_NETLIST): $(COMPACT125_SYNTH)/synth.sum
	@{ echo "set clk_period $(COMPACT125_PERIOD)"; cat $(FUNC_SDC); } > $(COMPACT125_SYNTH_SDC)
	@echo "compact125: synthesis of $(words $(METAL125_SYNTH_RTL)) patched files at $(COMPACT125_PERIOD) ns started"
	@/usr/bin/time -f "compact125: synthesis took %e s, %M KB" $(SYNTH) $(COMPACT125_SYNTH) $(TOP) $(COMPACT125_SYNTH_SDC) $(METAL125_SYNTH_RTL) \
	  > $(COMPACT125_SYNTH)/synth.log 2>&1 \
	  || { tail -30 $(COMPACT125_SYNTH)/synth.log; echo "compact125: synthesis failed, see $(COMPACT125_SYNTH)/synth.log"; rm -f $@; exit 1; }
	@grep -h "$(SYNTH_SUMMARY)\|compact125: synthesis took" $(COMPACT125_SYNTH)/synth.log || true

# The flow's stages in the derivative's folder, with its settings, netlist and spare stage
COMPACT125_FLOW = $(MAKE) --no-print-directory FLOW_BUILD=$(COMPACT125_LAYOUT) NETLIST=$(COMPACT125_NETLIST) \
	FLOW_SETTINGS=$(COMPACT125_SETTINGS) PLACE_INPUT=$(COMPACT125_LAYOUT)/spares.odb PIN_ORDER_LAYOUT=$(COMPACT125_PIN_ORDER)

compact125-layout: $(COMPACT125_NETLIST) $(COMPACT125_PIN_ORDER)
	@$(COMPACT125_FLOW) gds

# Prove the routed netlist equal to the patched RTL
.PHONY: compact125-final-proved
compact125-final-proved: compact125-layout $(METAL125_REFERENCE)
	$(call equiv_run,compact125_final,$(COMPACT125_FINAL)/final.v,$(METAL125_REFERENCE))

# One stage and those before it, such as compact125-stage-route
compact125-stage-%: $(COMPACT125_NETLIST) $(COMPACT125_PIN_ORDER)
	@$(COMPACT125_FLOW) $*

# Own checks of the derivative: floorplan and scan rules with its own outline and utilization on the placed
# and the routed layout, and on planted faults; clock insertion and skew at every corner; scan shift and the
# four-state run on the routed netlist; the REVISION trace
COMPACT125_FINAL_DEF := $(COMPACT125_FINAL)/final.def
COMPACT125_PLACED_DEF := $(COMPACT125_LAYOUT)/placed.def
COMPACT125_OWN_CHECKS ?= check-floorplan-compact125 check-floorplan-compact125-final check-floorplan-compact125-faults \
	check-clock-tree-compact125 scan-check-compact125 xcheck-compact125 compact125-check-revision compact125-check-revision-faults
.PHONY: $(COMPACT125_OWN_CHECKS) compact125-own

compact125-own:
	scripts/ci_steps.sh $(COMPACT125_OWN_CHECKS)

check-floorplan-compact125: $(COMPACT125_PLACED_DEF)
	@$(call FLOORPLAN_CHECK_RUN,$(COMPACT125_PLACED_DEF),$(COMPACT125_LAYOUT)/check_floorplan.log,placed,$(COMPACT125_SETTINGS))

check-floorplan-compact125-final: $(COMPACT125_FINAL_DEF)
	@$(call FLOORPLAN_CHECK_RUN,$(COMPACT125_FINAL_DEF),$(COMPACT125_FINAL)/check_floorplan_final.log,routed,$(COMPACT125_SETTINGS))

# Must fail: the placed layout in the released die, and the routed layout with a spare flop on a clock net
check-floorplan-compact125-faults: $(COMPACT125_PLACED_DEF) $(COMPACT125_FINAL_DEF) tests/cases/compact125_floorplan_released_die.sed $(STEPPING_SPARE_FAULT)
	@mkdir -p $(COMPACT125_FINAL)/faults
	@sed -f tests/cases/compact125_floorplan_released_die.sed $(COMPACT125_PLACED_DEF) > $(COMPACT125_FINAL)/faults/released_die.def
	@awk -f $(STEPPING_SPARE_FAULT) $(COMPACT125_FINAL_DEF) > $(COMPACT125_FINAL)/faults/spare_flop_clocked.def
	@for name in released_die spare_flop_clocked; do \
	  layout=$$( [ $$name = released_die ] && echo placed || echo routed ); \
	  if cmp -s $(COMPACT125_FINAL)/faults/$$name.def $$( [ $$name = released_die ] && echo $(COMPACT125_PLACED_DEF) || echo $(COMPACT125_FINAL_DEF) ); then \
	    echo "check_floorplan: $$name planted nothing"; exit 1; fi; \
	  if CHECK_LAYOUT=$$layout $(call FLOORPLAN_CHECK,$(COMPACT125_SETTINGS),$(COMPACT125_FINAL)/faults/$$name.def,$(COMPACT125_FINAL)/faults/$$name.log); then \
	    echo "check_floorplan: $$name passed"; exit 1; fi; \
	  echo "check_floorplan: $$name caught, $$(grep -m1 'FAIL ' $(COMPACT125_FINAL)/faults/$$name.log)"; \
	done
	@grep -q "^check_floorplan: FAIL die area .* is over" $(COMPACT125_FINAL)/faults/released_die.log \
	  || { echo "check_floorplan: the released die failed for another reason"; exit 1; }
	@grep -q "^check_floorplan: FAIL spare flop .* on the clock net" $(COMPACT125_FINAL)/faults/spare_flop_clocked.log \
	  || { echo "check_floorplan: the clocked spare flop failed for another reason"; exit 1; }

check-clock-tree-compact125: $(COMPACT125_FINAL_DEF)
	@failed=0; for pair in $(CLOCK_CORNERS); do \
	  corner=$${pair%%:*}; spef=$(COMPACT125_FINAL)/final_$${pair#*:}.spef; \
	  $(call CLOCK_CHECK,$(COMPACT125_FINAL_DEF),$$spef,$$corner,$(COMPACT125_FINAL)/clock_check_$$corner.log) || failed=1; \
	  grep "^clock_check:" $(COMPACT125_FINAL)/clock_check_$$corner.log || tail -5 $(COMPACT125_FINAL)/clock_check_$$corner.log; \
	  grep -q "^clock_check: PASS $$corner" $(COMPACT125_FINAL)/clock_check_$$corner.log || failed=1; \
	done; \
	if [ $$failed -eq 0 ]; then echo "clock_check: PASS every corner"; else echo "clock_check: FAIL"; exit 1; fi

scan-check-compact125: tb/checks/scan_tb.v scripts/scan_chains.tcl $(COMPACT125_FINAL)/final.v
	$(call scan_run,compact125,$(COMPACT125_FINAL)/final.v,$(COMPACT125_LAYOUT)/reports/scan_chains.rpt)

xcheck-compact125: tb/checks/xcheck_tb.v $(COMPACT125_FINAL)/final.v
	$(call xcheck_run,compact125,$(COMPACT125_FINAL)/final.v $(CHECKS_KIT),the netlist of the derivative)
