# Aquifer-DCF timing ECO to 125 MHz

ECO_BUILD := $(BUILD)/eco
ECO_SUMS := $(ECO_BUILD)/sums
ECO_REPORTS := $(ECO_BUILD)/reports
ECO_ROUNDS := round1 round2
ECO_LAST := $(lastword $(ECO_ROUNDS))
ECO_FINAL_DEF := $(ECO_BUILD)/final.def
ECO_FINAL_GDS := $(ECO_BUILD)/final.gds
ECO_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
ECO_TOUCHED_LIMIT := 4.0
ECO_SIGNOFF_CONFIG := signoff/aquifer_dcf_eco125.toml

# Sizing and buffering of a round, on extracted wires
ECO_REPAIR_HOOK := tools/eco_repair.tcl
export ECO_REPAIR_HOOK

.PHONY: eco eco-rounds eco-touched-fault eco-signoff eco-signoff-own check-clock-tree-eco scan-check-eco check-floorplan-eco check-floorplan-eco-fault xcheck-eco
eco: $(ECO_FINAL_GDS) $(foreach round,$(ECO_ROUNDS),$(ECO_BUILD)/$(round).proved)
eco-rounds: $(foreach round,$(ECO_ROUNDS),$(ECO_BUILD)/$(round).odb)

# Round inputs: a round reruns only when the sum of these contents changes
ECO_COMMON := eco/common.tcl eco/settings.tcl flow/load_corners.tcl flow/checks.tcl flow/settings.tcl \
	$(FUNC_SDC) $(SHIFT_SDC) $(TOOL_FILES) $(ECO_REPAIR_HOOK) \
	$(FLOW_BUILD)/final_slow.rules $(FLOW_BUILD)/final_typical.rules $(FLOW_BUILD)/final_fast.rules
ECO_INPUT_round1 := $(FLOW_BUILD)/final.odb
INPUTS_eco_round1 := $(ECO_INPUT_round1) $(foreach corner,$(ECO_CORNERS),$(FLOW_BUILD)/final_$(corner).spef) eco/round1.tcl $(ECO_COMMON)
ECO_INPUT_round2 := $(ECO_BUILD)/round1.odb
INPUTS_eco_round2 := $(ECO_INPUT_round2) $(foreach corner,$(ECO_CORNERS),$(ECO_BUILD)/round1_$(corner).spef) eco/round2.tcl $(ECO_COMMON)
$(foreach corner,$(ECO_CORNERS),$(ECO_BUILD)/round1_$(corner).spef): $(ECO_BUILD)/round1.odb

# The finish stage writes the extraction rules with its database
$(foreach corner,slow typical fast,$(FLOW_BUILD)/final_$(corner).rules): $(FLOW_BUILD)/final.odb

.PRECIOUS: $(ECO_SUMS)/%.sum $(ECO_BUILD)/%.odb
$(ECO_SUMS)/%.sum: $$(INPUTS_eco_$$*) FORCE
	@mkdir -p $(@D)
	@{ for file in $(INPUTS_eco_$*); do sha256sum < $$file; done; echo $(INPUTS_eco_$*); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "eco: $* inputs changed"; fi

# Run one round on the previous round's database, count what it touched since the base layout, and stop
# when the rounds together pass the limit
$(ECO_BUILD)/%.odb: $(ECO_SUMS)/%.sum
	@mkdir -p $(ECO_REPORTS)
	@echo "eco: $* started"
	@FLOW_REPORTS=$(ECO_REPORTS) STAGE_INPUT=$(ECO_INPUT_$*) STAGE_SPEF_STEM=$(basename $(ECO_INPUT_$*)) STAGE_OUTPUT=$@ ECO_RULES_STEM=$(FLOW_BUILD)/final NETLIST=$(NETLIST) TOP=$(TOP) \
	  SDC_FILE=$(FUNC_SDC) SHIFT_SDC_FILE=$(SHIFT_SDC) \
	  /usr/bin/time -f "eco: $* took %e s, %M KB" $(PNR) eco/$*.tcl > $(ECO_BUILD)/$*.log 2>&1 \
	  || { tail -30 $(ECO_BUILD)/$*.log; echo "eco: $* failed, see $(ECO_BUILD)/$*.log"; rm -f $@; exit 1; }
	@grep -h "^eco: \|^check: \|^timing: \|^worst slack\|^tns" $(ECO_BUILD)/$*.log || true
	@python3 eco/touched.py $(FLOW_BUILD)/final.def $(ECO_BUILD)/$*.def $(ECO_TOUCHED_LIMIT) > $(ECO_BUILD)/$*_touched.txt; \
	  status=$$?; cat $(ECO_BUILD)/$*_touched.txt; test $$status -eq 0 || { rm -f $@; exit 1; }

# Prove each round's netlist equal to the RTL
$(ECO_BUILD)/%.proved: $(ECO_BUILD)/%.odb $(EQUIV_REFERENCE)
	$(call equiv_run,eco_$*,$(ECO_BUILD)/$*.v)
	@touch $@

# The last round is the revision's layout
$(ECO_BUILD)/final.odb: $(ECO_BUILD)/$(ECO_LAST).odb
	@cp $< $@
	@cp $(ECO_BUILD)/$(ECO_LAST).def $(ECO_FINAL_DEF)
	@cp $(ECO_BUILD)/$(ECO_LAST).v $(ECO_BUILD)/final.v
	@for corner in $(ECO_CORNERS); do cp $(ECO_BUILD)/$(ECO_LAST)_$$corner.spef $(ECO_BUILD)/final_$$corner.spef; done
	@echo "eco: final layout is $(ECO_LAST)"
$(ECO_FINAL_DEF) $(foreach corner,$(ECO_CORNERS),$(ECO_BUILD)/final_$(corner).spef): $(ECO_BUILD)/final.odb

$(ECO_FINAL_GDS): $(ECO_FINAL_DEF) $(ECO_BUILD)/final.odb flow/gds.tcl flow/merge_gds.py flow/settings.tcl
	@echo "eco: gds started"
	@STAGE_INPUT=$(ECO_FINAL_DEF) STAGE_OUTPUT=$@ TOP=$(TOP) /usr/bin/time -f "eco: gds took %e s, %M KB" tclsh flow/gds.tcl > $(ECO_BUILD)/gds.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/gds.log; echo "eco: gds failed, see $(ECO_BUILD)/gds.log"; rm -f $@; exit 1; }
	@grep -h "^merge_gds: wrote\|^eco: " $(ECO_BUILD)/gds.log

# Must fail: a layout that moved more cells than the limit allows
eco-touched-fault:
	@if python3 eco/touched.py tests/cases/eco_touched_base.def tests/cases/eco_touched_over.def $(ECO_TOUCHED_LIMIT); then \
	  echo "eco: the layout over the limit passed"; exit 1; fi
	@echo "eco: the layout over the limit was caught"
	@if python3 eco/touched.py tests/cases/eco_touched_base.def $(ECO_BUILD)/missing.def $(ECO_TOUCHED_LIMIT); then \
	  echo "eco: a missing layout passed"; exit 1; fi
	@echo "eco: a missing layout was caught"

# Own checks of the revision: clock tree on its extracted wires, and scan shift through its netlist
check-clock-tree-eco: $(ECO_FINAL_DEF)
	@failed=0; for pair in $(CLOCK_CORNERS); do \
	  corner=$${pair%%:*}; spef=$(ECO_BUILD)/final_$${pair#*:}.spef; \
	  $(call CLOCK_CHECK,$(ECO_FINAL_DEF),$$spef,$$corner,$(ECO_BUILD)/clock_check_$$corner.log) || failed=1; \
	  grep "^clock_check:" $(ECO_BUILD)/clock_check_$$corner.log || tail -5 $(ECO_BUILD)/clock_check_$$corner.log; \
	  grep -q "^clock_check: PASS $$corner" $(ECO_BUILD)/clock_check_$$corner.log || failed=1; \
	done; \
	if [ $$failed -eq 0 ]; then echo "clock_check: PASS every corner"; else echo "clock_check: FAIL"; exit 1; fi

scan-check-eco: tb/checks/scan_tb.v scripts/scan_chains.tcl $(ECO_BUILD)/final.odb
	$(call scan_run,eco,$(ECO_BUILD)/final.v)

# Floorplan and scan rules on the revision's routed layout
check-floorplan-eco: $(ECO_FINAL_DEF)
	@$(call FLOORPLAN_CHECK_RUN,$(ECO_FINAL_DEF),$(ECO_BUILD)/check_floorplan.log,routed)

# Must fail: the revision's routed layout with one scan data pin cut off its chain
check-floorplan-eco-fault: $(ECO_FINAL_DEF)
	@mkdir -p $(ECO_BUILD)/faults
	@sed -f tests/cases/floorplan_cut_chain.sed $(ECO_FINAL_DEF) > $(ECO_BUILD)/faults/floorplan_cut_chain.def
	@if cmp -s $(ECO_BUILD)/faults/floorplan_cut_chain.def $(ECO_FINAL_DEF); then echo "check_floorplan: the fault planted nothing"; exit 1; fi
	@if CHECK_LAYOUT=routed $(call FLOORPLAN_CHECK,flow/settings.tcl,$(ECO_BUILD)/faults/floorplan_cut_chain.def,$(ECO_BUILD)/faults/floorplan_cut_chain.log); then \
	  echo "check_floorplan: the routed layout with a cut chain passed"; exit 1; fi
	@grep -q "^check_floorplan: FAIL chain" $(ECO_BUILD)/faults/floorplan_cut_chain.log \
	  || { tail -5 $(ECO_BUILD)/faults/floorplan_cut_chain.log; echo "check_floorplan: the cut chain failed for another reason"; exit 1; }
	@echo "check_floorplan: routed layout with a cut chain caught, $$(grep -m1 'FAIL chain' $(ECO_BUILD)/faults/floorplan_cut_chain.log)"

# Four-state check on the revision's netlist
xcheck-eco: tb/checks/xcheck_tb.v $(ECO_BUILD)/final.odb
	$(call xcheck_run,eco,$(ECO_BUILD)/final.v $(CHECKS_KIT),the netlist of the 125 MHz revision)

# Whole sign-off of the revision, then its own checks
ECO_OWN_CHECKS ?= check-floorplan-eco check-floorplan-eco-fault check-clock-tree-eco scan-check-eco xcheck-eco
eco-signoff: eco
	@status=0; \
	  signoff run $(ECO_SIGNOFF_CONFIG) --out $(BUILD)/signoff/eco125 || status=1; \
	  scripts/ci_steps.sh $(ECO_OWN_CHECKS) || status=1; \
	  exit $$status

eco-signoff-own:
	scripts/ci_steps.sh $(ECO_OWN_CHECKS)

# Floor of each path class at the ECO clock, on the base layout
.PHONY: eco-floors
eco-floors: $(FLOW_BUILD)/final.odb eco/floors.tcl eco/settings.tcl
	@mkdir -p $(ECO_BUILD)
	@STAGE_INPUT=$(FLOW_BUILD)/final.odb FLOORS_SPEF=$(FLOW_BUILD)/final_slow_1p08V_125C.spef \
	  SDC_FILE=$(FUNC_SDC) SHIFT_SDC_FILE=$(SHIFT_SDC) $(PNR) eco/floors.tcl > $(ECO_BUILD)/floors.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/floors.log; echo "eco: floors failed, see $(ECO_BUILD)/floors.log"; exit 1; }
	@grep "^floors: " $(ECO_BUILD)/floors.log | tee $(ECO_BUILD)/floors.txt

# The rounds' scripts and touched counts, which go with the revision's hand-off views
ECO_HANDOFF := $(BUILD)/handoff/aquifer_dcf_eco125/eco
.PHONY: eco-handoff
eco-handoff: eco
	@rm -rf $(ECO_HANDOFF)
	@mkdir -p $(ECO_HANDOFF)
	@cp eco/settings.tcl eco/common.tcl $(foreach round,$(ECO_ROUNDS),eco/$(round).tcl) $(ECO_REPAIR_HOOK) $(ECO_HANDOFF)/
	@for round in $(ECO_ROUNDS); do cp $(ECO_BUILD)/$${round}_touched.txt $(ECO_HANDOFF)/; done
	@echo "eco: scripts and touched counts of $(words $(ECO_ROUNDS)) round(s) in $(ECO_HANDOFF)"
	@cat $(ECO_HANDOFF)/*_touched.txt
