# Next stepping with spare cells: an all-layer ECO on the fixed revision's routed layout

SPARE125_BUILD := $(BUILD)/spare125
SPARE125_LAYOUT := $(SPARE125_BUILD)/layout
SPARE125_SUMS := $(SPARE125_LAYOUT)/sums
SPARE125_REPORTS := $(SPARE125_LAYOUT)/reports
SPARE125_STAGES := spares
SPARE125_LAST := $(lastword $(SPARE125_STAGES))
SPARE125_FINAL_DEF := $(SPARE125_LAYOUT)/final.def
SPARE125_FINAL_GDS := $(SPARE125_LAYOUT)/final.gds
SPARE125_SIGNOFF_CONFIG := signoff/aquifer_dcf_spare125.toml

# Changes other than spares are counted against the fixed revision's layout (1%) and the 120 MHz one (4%)
SPARE125_PREFIX := spare_
SPARE125_TOUCHED_LIMIT := 1.0

.PHONY: spare125 spare125-stages spare125-signoff spare125-signoff-own spare125-handoff
spare125: $(SPARE125_FINAL_GDS) $(foreach stage,$(SPARE125_STAGES),$(SPARE125_LAYOUT)/$(stage).proved)
spare125-stages: $(foreach stage,$(SPARE125_STAGES),$(SPARE125_LAYOUT)/$(stage).odb)

# Stage inputs: a stage reruns only when the sum of these contents changes
SPARE125_COMMON := eco/common.tcl eco/settings.tcl eco/spare125_settings.tcl eco/spare_groups.tcl flow/load_corners.tcl flow/checks.tcl flow/settings.tcl \
	$(FUNC_SDC) $(SHIFT_SDC) $(TOOL_FILES) $(FIX125_FIRST)/final_slow.rules $(FIX125_FIRST)/final_typical.rules \
	$(FIX125_FIRST)/final_fast.rules
SPARE125_INPUT_spares := $(FIX125_LAYOUT)/final.odb
SPARE125_SCRIPT_spares := eco/spare125_place.tcl
$(foreach stage,$(SPARE125_STAGES),$(eval INPUTS_spare125_$(stage) := $(SPARE125_INPUT_$(stage)) \
	$(foreach corner,$(ECO_CORNERS),$(basename $(SPARE125_INPUT_$(stage)))_$(corner).spef) $(SPARE125_SCRIPT_$(stage)) $(SPARE125_COMMON)))

$(foreach corner,$(ECO_CORNERS),$(FIX125_LAYOUT)/final_$(corner).spef): $(FIX125_LAYOUT)/final.odb ;

.PRECIOUS: $(SPARE125_SUMS)/%.sum $(SPARE125_LAYOUT)/%.odb
$(SPARE125_SUMS)/%.sum: $$(INPUTS_spare125_$$*) FORCE
	@mkdir -p $(@D)
	@{ for file in $(INPUTS_spare125_$*); do sha256sum < $$file; done; echo $(INPUTS_spare125_$*); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "spare125: $* inputs changed"; fi

# Run a stage on the previous database, then count the spares and what else it touched
$(SPARE125_LAYOUT)/%.odb: $(SPARE125_SUMS)/%.sum
	@mkdir -p $(SPARE125_REPORTS)
	@echo "spare125: $* started"
	@FLOW_REPORTS=$(SPARE125_REPORTS) STAGE_INPUT=$(SPARE125_INPUT_$*) STAGE_SPEF_STEM=$(basename $(SPARE125_INPUT_$*)) STAGE_OUTPUT=$@ \
	  ECO_RULES_STEM=$(FIX125_FIRST)/final NETLIST=$(NETLIST) TOP=$(TOP) SDC_FILE=$(FUNC_SDC) SHIFT_SDC_FILE=$(SHIFT_SDC) \
	  /usr/bin/time -f "spare125: $* took %e s, %M KB" $(PNR) $(SPARE125_SCRIPT_$*) > $(SPARE125_LAYOUT)/$*.log 2>&1 \
	  || { tail -30 $(SPARE125_LAYOUT)/$*.log; echo "spare125: $* failed, see $(SPARE125_LAYOUT)/$*.log"; rm -f $@; exit 1; }
	@grep -h "^spare125: \|^eco: \|^check: \|^timing: " $(SPARE125_LAYOUT)/$*.log || true
	@grep "Number of violations" $(SPARE125_LAYOUT)/$*.log | tail -1 | sed 's/.*Number/spare125: $* router: number/'
	@python3 eco/touched.py --leave-out $(SPARE125_PREFIX) $(FIX125_LAYOUT)/final.def $(SPARE125_LAYOUT)/$*.def $(SPARE125_TOUCHED_LIMIT) \
	  $(FIX125_FIRST)/final.def $(ECO_TOUCHED_LIMIT) > $(SPARE125_LAYOUT)/$*_touched.txt; \
	  status=$$?; cat $(SPARE125_LAYOUT)/$*_touched.txt; test $$status -eq 0 || { rm -f $@; exit 1; }

# Prove each stage's netlist equal to the fixed revision's patched RTL, which the spares leave as it is
$(SPARE125_LAYOUT)/%.proved: $(SPARE125_LAYOUT)/%.odb $(FIX125_REFERENCE)
	$(call equiv_run,spare125_$*,$(SPARE125_LAYOUT)/$*.v,$(FIX125_REFERENCE))
	@touch $@

# The last stage is the revision's layout
$(SPARE125_LAYOUT)/final.odb: $(SPARE125_LAYOUT)/$(SPARE125_LAST).odb
	@cp $< $@
	@cp $(SPARE125_LAYOUT)/$(SPARE125_LAST).def $(SPARE125_FINAL_DEF)
	@cp $(SPARE125_LAYOUT)/$(SPARE125_LAST).v $(SPARE125_LAYOUT)/final.v
	@for corner in $(ECO_CORNERS); do cp $(SPARE125_LAYOUT)/$(SPARE125_LAST)_$$corner.spef $(SPARE125_LAYOUT)/final_$$corner.spef; done
	@cp $(SPARE125_LAYOUT)/$(SPARE125_LAST)_touched.txt $(SPARE125_LAYOUT)/final_touched.txt
	@cp $(SPARE125_REPORTS)/spare_groups.txt $(SPARE125_LAYOUT)/spare_groups.txt
	@echo "spare125: final layout is $(SPARE125_LAST)"
$(SPARE125_FINAL_DEF) $(SPARE125_LAYOUT)/final.v $(SPARE125_LAYOUT)/spare_groups.txt \
	$(foreach corner,$(ECO_CORNERS),$(SPARE125_LAYOUT)/final_$(corner).spef): $(SPARE125_LAYOUT)/final.odb

$(SPARE125_FINAL_GDS): $(SPARE125_LAYOUT)/final.odb $(SPARE125_FINAL_DEF) flow/gds.tcl flow/merge_gds.py flow/settings.tcl
	@echo "spare125: gds started"
	@STAGE_INPUT=$(SPARE125_FINAL_DEF) STAGE_OUTPUT=$@ TOP=$(TOP) /usr/bin/time -f "spare125: gds took %e s, %M KB" tclsh flow/gds.tcl > $(SPARE125_LAYOUT)/gds.log 2>&1 \
	  || { tail -20 $(SPARE125_LAYOUT)/gds.log; echo "spare125: gds failed, see $(SPARE125_LAYOUT)/gds.log"; rm -f $@; exit 1; }
	@grep -h "^merge_gds: wrote\|^spare125: " $(SPARE125_LAYOUT)/gds.log

# Whole sign-off of the revision, then its own checks
SPARE125_SIGNOFF_STEPS = $(SPARE125_OWN_CHECKS)
spare125-signoff: spare125
	@status=0; \
	  signoff run $(SPARE125_SIGNOFF_CONFIG) --out $(BUILD)/signoff/spare125 || status=1; \
	  scripts/ci_steps.sh $(SPARE125_SIGNOFF_STEPS) || status=1; \
	  exit $$status

spare125-signoff-own:
	scripts/ci_steps.sh $(SPARE125_SIGNOFF_STEPS)

# The stage scripts, the group list and the counts, which go with the revision's hand-off views
SPARE125_HANDOFF := $(BUILD)/handoff/aquifer_dcf_spare125/eco
spare125-handoff: spare125
	@rm -rf $(SPARE125_HANDOFF)
	@mkdir -p $(SPARE125_HANDOFF)
	@cp eco/settings.tcl eco/common.tcl eco/spare125_settings.tcl $(foreach stage,$(SPARE125_STAGES),$(SPARE125_SCRIPT_$(stage))) \
	  $(SPARE125_LAYOUT)/spare_groups.txt $(SPARE125_HANDOFF)/
	@for stage in $(SPARE125_STAGES); do cp $(SPARE125_LAYOUT)/$${stage}_touched.txt $(SPARE125_HANDOFF)/; done
	@echo "spare125: scripts, group list and touched counts of $(words $(SPARE125_STAGES)) stage(s) in $(SPARE125_HANDOFF)"
	@cat $(SPARE125_HANDOFF)/*_touched.txt
