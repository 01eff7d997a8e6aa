# Derivative in a smaller outline: the next stepping's function at 125 MHz in a fixed core, with spare cells

COMPACT125_BUILD := $(BUILD)/compact125
COMPACT125_SYNTH := $(COMPACT125_BUILD)/synth
COMPACT125_SYNTH_NETLIST := $(COMPACT125_SYNTH)/$(TOP).v
COMPACT125_SYNTH_SDC := $(COMPACT125_SYNTH)/func.sdc
COMPACT125_REVISION := $(COMPACT125_BUILD)/revision
COMPACT125_NETLIST := $(COMPACT125_REVISION)/$(TOP).v
COMPACT125_LAYOUT := $(COMPACT125_BUILD)/layout

COMPACT125_ECO := $(COMPACT125_BUILD)/eco

# Folder of the derivative's signed-off layout: final.odb, final.def, final.gds, final.v and final_CORNER.spef
COMPACT125_FINAL := $(COMPACT125_ECO)
COMPACT125_SETTINGS := flow/compact125_settings.tcl
COMPACT125_SIGNOFF_CONFIG := signoff/aquifer_dcf_compact125.toml
COMPACT125_PERIOD := 8.0

# The released layout whose pin order the derivative keeps
COMPACT125_PIN_ORDER := $(PLACED_DEF)

.PHONY: compact125 compact125-synth compact125-layout compact125-stage-%

compact125: compact125-eco compact125-revision-proved compact125-final-proved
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

# Last ECO stage on the routed layout: a buffer beside each input port whose wire runs farther than the
# flow's longest wire, then sizing and buffering on its extracted wires, as in the 125 MHz revision's round,
# to the margin that the flow aims at after routing
.PHONY: compact125-eco
compact125-eco: compact125-layout
	@$(MAKE) --no-print-directory $(COMPACT125_ECO)/final.gds

COMPACT125_ECO_INPUTS = $(COMPACT125_LAYOUT)/final.odb $(foreach corner,$(ECO_CORNERS),$(COMPACT125_LAYOUT)/final_$(corner).spef) \
	$(foreach corner,slow typical fast,$(COMPACT125_LAYOUT)/final_$(corner).rules) eco/compact125_round.tcl eco/compact125_ports.tcl eco/common.tcl eco/settings.tcl \
	flow/load_corners.tcl flow/checks.tcl flow/settings.tcl $(COMPACT125_SETTINGS) $(FUNC_SDC) $(SHIFT_SDC) $(TOOL_FILES) $(ECO_REPAIR_HOOK)
$(COMPACT125_ECO)/round.sum: $(COMPACT125_ECO_INPUTS) FORCE
	@mkdir -p $(@D)
	@{ for file in $(COMPACT125_ECO_INPUTS); do sha256sum < $$file; done; echo $(COMPACT125_ECO_INPUTS); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "compact125: ECO inputs changed"; fi

$(COMPACT125_ECO)/round.odb: $(COMPACT125_ECO)/round.sum
	@mkdir -p $(COMPACT125_ECO)/reports
	@echo "compact125: ECO stage started"
	@FLOW_REPORTS=$(COMPACT125_ECO)/reports FLOW_SETTINGS=$(COMPACT125_SETTINGS) STAGE_INPUT=$(COMPACT125_LAYOUT)/final.odb \
	  STAGE_SPEF_STEM=$(COMPACT125_LAYOUT)/final STAGE_OUTPUT=$@ ECO_RULES_STEM=$(COMPACT125_LAYOUT)/final TOP=$(TOP) \
	  SDC_FILE=$(FUNC_SDC) SHIFT_SDC_FILE=$(SHIFT_SDC) \
	  /usr/bin/time -f "compact125: ECO stage took %e s, %M KB" $(PNR) eco/compact125_round.tcl > $(COMPACT125_ECO)/round.log 2>&1 \
	  || { tail -30 $(COMPACT125_ECO)/round.log; echo "compact125: ECO stage failed, see $(COMPACT125_ECO)/round.log"; rm -f $@; exit 1; }
	@grep -h "^eco: \|^check: \|^timing: " $(COMPACT125_ECO)/round.log || true
	@python3 eco/touched.py $(COMPACT125_LAYOUT)/final.def $(COMPACT125_ECO)/round.def 100 > $(COMPACT125_ECO)/round_touched.txt \
	  || { cat $(COMPACT125_ECO)/round_touched.txt; rm -f $@; exit 1; }
	@cat $(COMPACT125_ECO)/round_touched.txt

# The ECO stage's layout is the derivative's
$(COMPACT125_ECO)/final.odb: $(COMPACT125_ECO)/round.odb
	@cp $< $@
	@cp $(COMPACT125_ECO)/round.def $(COMPACT125_ECO)/final.def
	@cp $(COMPACT125_ECO)/round.v $(COMPACT125_ECO)/final.v
	@for corner in $(ECO_CORNERS); do cp $(COMPACT125_ECO)/round_$$corner.spef $(COMPACT125_ECO)/final_$$corner.spef; done
$(COMPACT125_ECO)/final.def $(COMPACT125_ECO)/final.v $(foreach corner,$(ECO_CORNERS),$(COMPACT125_ECO)/final_$(corner).spef): $(COMPACT125_ECO)/final.odb

$(COMPACT125_ECO)/final.gds: $(COMPACT125_ECO)/final.def flow/gds.tcl flow/merge_gds.py flow/settings.tcl
	@STAGE_INPUT=$< STAGE_OUTPUT=$@ TOP=$(TOP) /usr/bin/time -f "compact125: gds took %e s, %M KB" tclsh flow/gds.tcl > $(COMPACT125_ECO)/gds.log 2>&1 \
	  || { tail -20 $(COMPACT125_ECO)/gds.log; echo "compact125: gds failed, see $(COMPACT125_ECO)/gds.log"; rm -f $@; exit 1; }
	@grep -h "^merge_gds: wrote\|^compact125: " $(COMPACT125_ECO)/gds.log

# Prove the routed netlist equal to the patched RTL
.PHONY: compact125-final-proved
compact125-final-proved: compact125-eco $(METAL125_REFERENCE)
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

# Pictures of the routed layout and of the global routing congestion, by gcell and overflow
COMPACT125_PICTURE := doc/images/compact125_routed.png
COMPACT125_CONGESTION_PICTURE := doc/images/compact125_congestion.png
.PHONY: compact125-pictures
compact125-pictures: $(COMPACT125_PICTURE) $(COMPACT125_CONGESTION_PICTURE)

$(COMPACT125_PICTURE): $(COMPACT125_FINAL_DEF) flow/picture.tcl
	@PICTURE_DEF=$< PICTURE=$@ PICTURE_WIDTH=$(PICTURE_WIDTH) $(OPENROAD_GUI) -exit flow/picture.tcl > $(COMPACT125_FINAL)/picture.log 2>&1 \
	  || { tail -20 $(COMPACT125_FINAL)/picture.log; exit 1; }
	@grep "^picture:" $(COMPACT125_FINAL)/picture.log
	@test -s $@ || { echo "compact125: no picture written, see $(COMPACT125_FINAL)/picture.log"; exit 1; }

$(COMPACT125_CONGESTION_PICTURE): $(COMPACT125_LAYOUT)/routed.def $(COMPACT125_LAYOUT)/reports/congestion.rpt flow/congestion_picture.py
	@$(PYTHON_EXE) flow/congestion_picture.py $< $(COMPACT125_LAYOUT)/reports/congestion.rpt \
	  $$(echo 'source flow/settings.tcl; puts [join $$macro_lefs]' | BUILD=$(COMPACT125_BUILD) tclsh) -o $@ --width $(PICTURE_WIDTH)
