# Metal-only 125 MHz revision: the REVISION register from spare cells on the spare-cell layout

METAL125_LAYOUT := $(METAL125_BUILD)/layout
METAL125_SUMS := $(METAL125_LAYOUT)/sums
METAL125_REPORTS := $(METAL125_LAYOUT)/reports
METAL125_STAGES := revision
METAL125_LAST := $(lastword $(METAL125_STAGES))
METAL125_FINAL_DEF := $(METAL125_LAYOUT)/final.def
METAL125_FINAL_GDS := $(METAL125_LAYOUT)/final.gds
METAL125_SIGNOFF_CONFIG := signoff/aquifer_dcf_metal125.toml

# No cell may be added, removed, resized or moved
METAL125_TOUCHED_LIMIT := 0.0

# Synthesis of the patched copy, in the order of the design's file list
METAL125_SYNTH := $(METAL125_BUILD)/synth
METAL125_NETLIST := $(METAL125_SYNTH)/$(TOP).v
METAL125_SYNTH_RTL = $(patsubst rtl/%,$(METAL125_BUILD)/rtl/%,$(RTL_FILES))

.PHONY: metal125 metal125-synth metal125-stages metal125-equiv-spare metal125-equiv-spare-fault metal125-signoff-own metal125-handoff
metal125: $(METAL125_NETLIST) $(METAL125_FINAL_GDS) $(foreach stage,$(METAL125_STAGES),$(METAL125_LAYOUT)/$(stage).proved)
metal125-synth: $(METAL125_NETLIST)
metal125-stages: $(foreach stage,$(METAL125_STAGES),$(METAL125_LAYOUT)/$(stage).odb)

# Stage inputs: a stage reruns only when the sum of these contents changes
METAL125_COMMON := eco/common.tcl eco/settings.tcl eco/spare125_settings.tcl eco/metal125_settings.tcl flow/load_corners.tcl \
	flow/checks.tcl flow/settings.tcl $(FUNC_SDC) $(SHIFT_SDC) $(TOOL_FILES) $(FIX125_FIRST)/final_slow.rules \
	$(FIX125_FIRST)/final_typical.rules $(FIX125_FIRST)/final_fast.rules
INPUTS_metal125_synth = $(METAL125_SYNTH_RTL) $(FUNC_SDC) $(TOOL_FILES)
METAL125_INPUT_revision := $(SPARE125_LAYOUT)/final.odb
METAL125_SCRIPT_revision := eco/metal125_revision.tcl
$(foreach stage,$(METAL125_STAGES),$(eval INPUTS_metal125_$(stage) := $(METAL125_INPUT_$(stage)) \
	$(foreach corner,$(ECO_CORNERS),$(basename $(METAL125_INPUT_$(stage)))_$(corner).spef) $(METAL125_SCRIPT_$(stage)) $(METAL125_COMMON)))

$(METAL125_SYNTH_RTL): $(METAL125_COPY) ;

.PRECIOUS: $(METAL125_SUMS)/%.sum $(METAL125_LAYOUT)/%.odb
$(METAL125_SUMS)/%.sum: $$(INPUTS_metal125_$$*) FORCE
	@mkdir -p $(@D)
	@{ for file in $(INPUTS_metal125_$*); do sha256sum < $$file; done; echo $(INPUTS_metal125_$*); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "metal125: $* inputs changed"; fi

# Synthesize the patched copy, which the sign-off configuration compares the layout's netlist with
$(METAL125_NETLIST): $(METAL125_SUMS)/synth.sum
	@mkdir -p $(METAL125_SYNTH)
	@echo "metal125: synthesis of $(words $(METAL125_SYNTH_RTL)) patched files started"
	@/usr/bin/time -f "metal125: synthesis took %e s, %M KB" $(SYNTH) $(METAL125_SYNTH) $(TOP) $(FUNC_SDC) $(METAL125_SYNTH_RTL) > $(METAL125_SYNTH)/synth.log 2>&1 \
	  || { tail -30 $(METAL125_SYNTH)/synth.log; echo "metal125: synthesis failed, see $(METAL125_SYNTH)/synth.log"; rm -f $@; exit 1; }
	@grep -h "$(SYNTH_SUMMARY)\|metal125: synthesis took" $(METAL125_SYNTH)/synth.log || true

# Run a stage on the previous database, and count the cells that it touched, which must be none
$(METAL125_LAYOUT)/%.odb: $(METAL125_SUMS)/%.sum
	@mkdir -p $(METAL125_REPORTS)
	@echo "metal125: $* started"
	@FLOW_REPORTS=$(METAL125_REPORTS) STAGE_INPUT=$(METAL125_INPUT_$*) STAGE_SPEF_STEM=$(basename $(METAL125_INPUT_$*)) STAGE_OUTPUT=$@ \
	  ECO_RULES_STEM=$(FIX125_FIRST)/final NETLIST=$(NETLIST) TOP=$(TOP) SDC_FILE=$(FUNC_SDC) SHIFT_SDC_FILE=$(SHIFT_SDC) \
	  /usr/bin/time -f "metal125: $* took %e s, %M KB" $(PNR) $(METAL125_SCRIPT_$*) > $(METAL125_LAYOUT)/$*.log 2>&1 \
	  || { tail -30 $(METAL125_LAYOUT)/$*.log; echo "metal125: $* failed, see $(METAL125_LAYOUT)/$*.log"; rm -f $@; exit 1; }
	@grep -h "^metal125: \|^eco: \|^check: \|^timing: " $(METAL125_LAYOUT)/$*.log || true
	@grep "Number of violations" $(METAL125_LAYOUT)/$*.log | tail -1 | sed 's/.*Number/metal125: $* router: number/'
	@python3 eco/touched.py $(SPARE125_LAYOUT)/final.def $(METAL125_LAYOUT)/$*.def $(METAL125_TOUCHED_LIMIT) > $(METAL125_LAYOUT)/$*_touched.txt; \
	  status=$$?; cat $(METAL125_LAYOUT)/$*_touched.txt; test $$status -eq 0 || { rm -f $@; exit 1; }

# Prove each stage's netlist equal to the patched RTL
METAL125_REFERENCE := $(METAL125_BUILD)/equiv/reference/ref.v
$(METAL125_REFERENCE): $(METAL125_SYNTH_RTL) tools/equiv.mk
	$(call equiv_reference,$@,$(METAL125_SYNTH_RTL))

$(METAL125_LAYOUT)/%.proved: $(METAL125_LAYOUT)/%.odb $(METAL125_REFERENCE)
	$(call equiv_run,metal125_$*,$(METAL125_LAYOUT)/$*.v,$(METAL125_REFERENCE))
	@touch $@

# The last stage is the revision's layout
$(METAL125_LAYOUT)/final.odb: $(METAL125_LAYOUT)/$(METAL125_LAST).odb
	@cp $< $@
	@cp $(METAL125_LAYOUT)/$(METAL125_LAST).def $(METAL125_FINAL_DEF)
	@cp $(METAL125_LAYOUT)/$(METAL125_LAST).v $(METAL125_LAYOUT)/final.v
	@for corner in $(ECO_CORNERS); do cp $(METAL125_LAYOUT)/$(METAL125_LAST)_$$corner.spef $(METAL125_LAYOUT)/final_$$corner.spef; done
	@cp $(METAL125_LAYOUT)/$(METAL125_LAST)_touched.txt $(METAL125_LAYOUT)/final_touched.txt
	@echo "metal125: final layout is $(METAL125_LAST)"
$(METAL125_FINAL_DEF) $(METAL125_LAYOUT)/final.v $(foreach corner,$(ECO_CORNERS),$(METAL125_LAYOUT)/final_$(corner).spef): $(METAL125_LAYOUT)/final.odb
$(foreach corner,$(ECO_CORNERS),$(SPARE125_LAYOUT)/final_$(corner).spef): $(SPARE125_LAYOUT)/final.odb

$(METAL125_FINAL_GDS): $(METAL125_LAYOUT)/final.odb $(METAL125_FINAL_DEF) flow/gds.tcl flow/merge_gds.py flow/settings.tcl
	@echo "metal125: gds started"
	@STAGE_INPUT=$(METAL125_FINAL_DEF) STAGE_OUTPUT=$@ TOP=$(TOP) /usr/bin/time -f "metal125: gds took %e s, %M KB" tclsh flow/gds.tcl > $(METAL125_LAYOUT)/gds.log 2>&1 \
	  || { tail -20 $(METAL125_LAYOUT)/gds.log; echo "metal125: gds failed, see $(METAL125_LAYOUT)/gds.log"; rm -f $@; exit 1; }
	@grep -h "^merge_gds: wrote\|^metal125: " $(METAL125_LAYOUT)/gds.log

# Against the spare-cell revision, whose netlist is proved equal to the fixed revision's RTL, exactly the APB
# read registers that REVISION reaches may differ: bit 0 of the read data, which reads 1, and the error flag
METAL125_SPARE_POINTS := $(METAL125_LAYOUT)/spare_points.txt
METAL125_CHANGE_POINTS := u_registers.read_data[0] u_registers.slave_error
metal125_only_change_points = printf '%s\n' $(foreach point,$(METAL125_CHANGE_POINTS),'$(point)') | sort > $(1).expected; \
	sort $(1) | diff - $(1).expected | sed -n 's/^</metal125: differs, outside the change:/p; s/^>/metal125: the same, though the change sets it:/p' > $(1).unexpected; \
	head -10 $(1).unexpected; sort $(1) | cmp -s - $(1).expected
metal125-equiv-spare: $(METAL125_LAYOUT)/final.v $(SPARE125_LAYOUT)/final.v $(FIX125_REFERENCE) $(SPARE125_LAYOUT)/$(SPARE125_LAST).proved
	$(call equiv_points,metal125_spare_registers,$(SPARE125_LAYOUT)/final.v,$(METAL125_LAYOUT)/final.v,$(FIX125_REFERENCE),$(METAL125_SPARE_POINTS))
	@if ! { $(call metal125_only_change_points,$(METAL125_SPARE_POINTS)); }; then \
	  echo "metal125: FAIL the registers that differ from the spare-cell revision are not those of REVISION"; exit 1; fi
	@echo "metal125: PASS the metal-only netlist differs from the spare-cell revision at $(METAL125_CHANGE_POINTS) alone"

# Must fail: the metal-only netlist with its first two-input NAND made a NOR differs at more registers
METAL125_FAULTS := $(METAL125_LAYOUT)/faults
metal125-equiv-spare-fault: $(METAL125_LAYOUT)/final.v $(SPARE125_LAYOUT)/final.v $(FIX125_REFERENCE)
	@mkdir -p $(METAL125_FAULTS)
	@sed '0,/^ sg13g2_nand2_1 /s//  sg13g2_nor2_1 /' $(METAL125_LAYOUT)/final.v > $(METAL125_FAULTS)/swapped_gate.v
	@if cmp -s $(METAL125_LAYOUT)/final.v $(METAL125_FAULTS)/swapped_gate.v; then echo "metal125: the fault planted nothing"; exit 1; fi
	$(call equiv_points,metal125_spare_fault,$(SPARE125_LAYOUT)/final.v,$(METAL125_FAULTS)/swapped_gate.v,$(FIX125_REFERENCE),$(METAL125_FAULTS)/swapped_gate_points.txt)
	@if { $(call metal125_only_change_points,$(METAL125_FAULTS)/swapped_gate_points.txt); }; then \
	  echo "metal125: the swapped gate passed as the change alone"; exit 1; fi
	@echo "metal125: the swapped gate was caught"

# Whole sign-off of the revision is the chain in the Makefile. After the run: its own checks, every bench run on
# the patched RTL, the revision case on the earlier RTL, the comparison with the spare-cell revision and its fault
METAL125_SIGNOFF_STEPS = $(METAL125_OWN_CHECKS) metal125-bench-runs metal125-shows-fault metal125-equiv-spare metal125-equiv-spare-fault
metal125-signoff-own:
	scripts/ci_steps.sh $(METAL125_SIGNOFF_STEPS)

# The stage script, the patches and the counts, which go with the revision's hand-off views
METAL125_HANDOFF := $(BUILD)/handoff/aquifer_dcf_metal125/eco
metal125-handoff: metal125
	@rm -rf $(METAL125_HANDOFF)
	@mkdir -p $(METAL125_HANDOFF)
	@cp eco/settings.tcl eco/common.tcl eco/spare125_settings.tcl eco/metal125_settings.tcl \
	  $(foreach stage,$(METAL125_STAGES),$(METAL125_SCRIPT_$(stage))) eco/metal125_rtl.patch $(METAL125_HANDOFF)/
	@for stage in $(METAL125_STAGES); do cp $(METAL125_LAYOUT)/$${stage}_touched.txt $(METAL125_HANDOFF)/; done
	@echo "metal125: scripts, RTL patch and touched counts of $(words $(METAL125_STAGES)) stage(s) in $(METAL125_HANDOFF)"
	@cat $(METAL125_HANDOFF)/*_touched.txt
