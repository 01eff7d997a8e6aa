# Aquifer-DCF flow

TOP := aquifer_dcf
FUNC_SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc
SYNTH_BUILD := $(BUILD)/synth
FLOW_BUILD := $(BUILD)/flow
SUMS := $(FLOW_BUILD)/sums
FLOW_REPORTS := $(FLOW_BUILD)/reports
NETLIST := $(SYNTH_BUILD)/$(TOP).v
PLACED_DEF := $(FLOW_BUILD)/placed.def
PICTURE_WIDTH := 560
ROUTED_PICTURE := doc/images/routed.png
FINAL_DEF := $(FLOW_BUILD)/final.def
PICTURE_DEF ?= $(FINAL_DEF)
FINAL_GDS := $(FLOW_BUILD)/final.gds
# Settings of the flow, or of a derivative, which reads them and changes some; and the stage that placement
# starts from, which a derivative with spare cells moves past the spare stage
FLOW_SETTINGS ?= flow/settings.tcl
FLOW_SETTINGS_FILES := $(sort flow/settings.tcl $(FLOW_SETTINGS))
PLACE_INPUT ?= $(FLOW_BUILD)/stitched.odb
PIN_ORDER_LAYOUT ?=
RTL_FILES ?= $(or $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null),$(shell cat rtl/files.f 2>/dev/null))
export FLOW_REPORTS

.PHONY: synth floorplan place placed-def clock-tree route finish gds routed-picture check-clock-tree check-clock-tree-fault check-floorplan check-floorplan-final check-floorplan-faults FORCE
synth: $(NETLIST)
floorplan: $(FLOW_BUILD)/grid.odb
place: $(FLOW_BUILD)/placed.odb
placed-def: $(PLACED_DEF)
clock-tree: $(FLOW_BUILD)/clocked.odb
route: $(FLOW_BUILD)/routed.odb
finish: $(FLOW_BUILD)/final.odb
gds: $(FINAL_GDS)
routed-picture: $(ROUTED_PICTURE)

# Stage inputs: a stage reruns only when the sum of these contents changes
STAGE_COMMON := flow/load.tcl flow/checks.tcl $(FLOW_SETTINGS_FILES) $(TOOL_FILES)
INPUTS_synth := $(RTL_FILES) $(FUNC_SDC) $(TOOL_FILES)
INPUTS_floorplan := $(NETLIST) $(PIN_ORDER_LAYOUT) flow/floorplan.tcl flow/checks.tcl $(FUNC_SDC) $(STAGE_COMMON)
INPUTS_scan_swap := $(FLOW_BUILD)/floorplan.odb flow/scan_swap.tcl $(STAGE_COMMON)
INPUTS_power_grid := $(FLOW_BUILD)/scan.odb flow/power_grid.tcl $(STAGE_COMMON)
INPUTS_global_place := $(FLOW_BUILD)/grid.odb flow/global_place.tcl flow/checks.tcl $(FUNC_SDC) $(STAGE_COMMON)
INPUTS_scan_stitch := $(FLOW_BUILD)/global.odb flow/scan_stitch.tcl $(STAGE_COMMON)
INPUTS_spares := $(FLOW_BUILD)/stitched.odb flow/spares.tcl eco/spare_groups.tcl eco/spare125_settings.tcl $(STAGE_COMMON)
INPUTS_place := $(PLACE_INPUT) flow/place.tcl flow/checks.tcl $(FUNC_SDC) $(STAGE_COMMON)
INPUTS_clock_tree := $(FLOW_BUILD)/placed.odb flow/clock_tree.tcl flow/load_corners.tcl flow/checks.tcl $(FUNC_SDC) $(SHIFT_SDC) $(STAGE_COMMON)
INPUTS_route := $(FLOW_BUILD)/clocked.odb flow/route.tcl flow/load_corners.tcl flow/checks.tcl $(FUNC_SDC) $(SHIFT_SDC) $(STAGE_COMMON)
INPUTS_finish := $(FLOW_BUILD)/routed.odb flow/finish.tcl $(ROUTED_REPAIR_HOOK) flow/load_corners.tcl flow/checks.tcl $(FUNC_SDC) $(SHIFT_SDC) $(STAGE_COMMON)

# Settings sections that each stage reads, beside the kit
SECTION_floorplan := Floorplan
SECTION_scan_swap := Scan
SECTION_power_grid := Power grid
SECTION_global_place := Global placement
SECTION_scan_stitch := Scan
SECTION_spares := Global placement
SECTION_place := Detailed placement
SECTION_clock_tree := Corners|Clock tree
SECTION_route := Corners|Routing
SECTION_finish := Corners|Finish
SECTION_HEADINGS := Kit|Floorplan|Scan|Power grid|Global placement|Detailed placement|Corners|Clock tree|Routing|Finish

# Write a stage's sum of inputs, and touch it only when the sum changes
.SECONDEXPANSION:
$(SUMS)/%.sum: $$(INPUTS_$$*) FORCE
	@mkdir -p $(@D)
	@{ for file in $(filter-out $(FLOW_SETTINGS_FILES),$(INPUTS_$*)); do sha256sum < $$file; done; \
	   awk -v stage="$(SECTION_$*)" 'FNR == 1 { keep = 0 } /^# / && $$0 ~ "^# ($(SECTION_HEADINGS))$$" { keep = ($$0 == "# Kit" || $$0 ~ "^# (" stage ")$$") } keep' \
	     $(FLOW_SETTINGS_FILES); \
	   echo $(INPUTS_$*); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "flow: $* inputs changed"; fi

# Run one layout stage from the previous stage's database
define run_stage
	@mkdir -p $(FLOW_REPORTS)
	@echo "flow: $(1) started"
	@STAGE_INPUT=$(2) STAGE_OUTPUT=$(3) STAGE_DEF=$(4) NETLIST=$(NETLIST) TOP=$(TOP) SDC_FILE=$(FUNC_SDC) SHIFT_SDC_FILE=$(SHIFT_SDC) \
	  FLOW_SETTINGS=$(FLOW_SETTINGS) PIN_ORDER_LAYOUT=$(PIN_ORDER_LAYOUT) \
	  /usr/bin/time -f "flow: $(1) took %e s, %M KB" $(PNR) flow/$(1).tcl > $(FLOW_BUILD)/$(1).log 2>&1 \
	  || { tail -30 $(FLOW_BUILD)/$(1).log; echo "flow: $(1) failed, see $(FLOW_BUILD)/$(1).log"; rm -f $(3); exit 1; }
	@grep -h "^flow: \|^floorplan: \|^scan: \|^spares: \|^check: \|^timing: \|^route: \|^worst slack\|^tns" $(FLOW_BUILD)/$(1).log || true
endef

# Synthesis, where the flow lays out its own netlist; a derivative's netlist has a rule of its own
ifeq ($(NETLIST),$(SYNTH_BUILD)/$(TOP).v)
$(NETLIST): $(SUMS)/synth.sum
	@test -n "$(RTL_FILES)" || { echo "flow: no RTL files"; exit 1; }
	@mkdir -p $(SYNTH_BUILD)
	@echo "flow: synthesis of $(words $(RTL_FILES)) files started"
	@/usr/bin/time -f "flow: synthesis took %e s, %M KB" $(SYNTH) $(SYNTH_BUILD) $(TOP) $(FUNC_SDC) $(RTL_FILES) > $(SYNTH_BUILD)/synth.log 2>&1 \
	  || { tail -30 $(SYNTH_BUILD)/synth.log; echo "flow: synthesis failed, see $(SYNTH_BUILD)/synth.log"; rm -f $@; exit 1; }
	@grep -h "$(SYNTH_SUMMARY)\|flow: synthesis took" $(SYNTH_BUILD)/synth.log || true
endif

# Layout stages
$(FLOW_BUILD)/floorplan.odb: $(SUMS)/floorplan.sum
	$(call run_stage,floorplan,,$@,)
$(FLOW_BUILD)/scan.odb: $(SUMS)/scan_swap.sum
	$(call run_stage,scan_swap,$(FLOW_BUILD)/floorplan.odb,$@,)
$(FLOW_BUILD)/grid.odb: $(SUMS)/power_grid.sum
	$(call run_stage,power_grid,$(FLOW_BUILD)/scan.odb,$@,)
$(FLOW_BUILD)/global.odb: $(SUMS)/global_place.sum
	$(call run_stage,global_place,$(FLOW_BUILD)/grid.odb,$@,)
$(FLOW_BUILD)/stitched.odb: $(SUMS)/scan_stitch.sum
	$(call run_stage,scan_stitch,$(FLOW_BUILD)/global.odb,$@,)
$(FLOW_BUILD)/spares.odb: $(SUMS)/spares.sum
	$(call run_stage,spares,$(FLOW_BUILD)/stitched.odb,$@,)
$(FLOW_BUILD)/placed.odb: $(SUMS)/place.sum
	$(call run_stage,place,$(PLACE_INPUT),$@,$(PLACED_DEF))
$(PLACED_DEF): $(FLOW_BUILD)/placed.odb
$(FLOW_BUILD)/clocked.odb: $(SUMS)/clock_tree.sum
	$(call run_stage,clock_tree,$(FLOW_BUILD)/placed.odb,$@,$(FLOW_BUILD)/clocked.def)
$(FLOW_BUILD)/routed.odb: $(SUMS)/route.sum
	$(call run_stage,route,$(FLOW_BUILD)/clocked.odb,$@,$(FLOW_BUILD)/routed.def)
$(FLOW_BUILD)/final.odb: $(SUMS)/finish.sum
	$(call run_stage,finish,$(FLOW_BUILD)/routed.odb,$@,$(FINAL_DEF))
$(FINAL_DEF): $(FLOW_BUILD)/final.odb

# GDS of the final layout, with the drawn cells and SRAMs
$(FINAL_GDS): $(FINAL_DEF) $(FLOW_BUILD)/final.odb flow/gds.tcl flow/merge_gds.py flow/settings.tcl
	@echo "flow: gds started"
	@STAGE_INPUT=$(FINAL_DEF) STAGE_OUTPUT=$@ TOP=$(TOP) /usr/bin/time -f "flow: gds took %e s, %M KB" tclsh flow/gds.tcl > $(FLOW_BUILD)/gds.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/gds.log; echo "flow: gds failed, see $(FLOW_BUILD)/gds.log"; rm -f $@; exit 1; }
	@grep -h "^merge_gds: wrote\|^flow: " $(FLOW_BUILD)/gds.log

# Picture of the routed layout: SRAMs, cell density, clock trees and pins
$(ROUTED_PICTURE): $(PICTURE_DEF) flow/picture.tcl
	@mkdir -p $(@D) $(FLOW_BUILD)
	@PICTURE_DEF=$(PICTURE_DEF) PICTURE=$@ PICTURE_WIDTH=$(PICTURE_WIDTH) $(OPENROAD_GUI) -exit flow/picture.tcl > $(FLOW_BUILD)/routed_picture.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/routed_picture.log; exit 1; }
	@grep "^picture:" $(FLOW_BUILD)/routed_picture.log
	@test -s $@ || { echo "flow: no picture written, see $(FLOW_BUILD)/routed_picture.log"; exit 1; }
	@echo "flow: picture $@"

# Clock insertion at the slow corner and skew at every corner, on the extracted final layout
CLOCK_INSERTION_LIMIT := 2.7
CLOCK_SKEW_LIMIT := 0.6
CLOCK_CORNERS := slow:slow_1p08V_125C typical:typ_1p20V_25C fast:fast_1p32V_m40C
CLOCK_CHECK = CLOCK_SETTINGS=$(FLOW_SETTINGS) CLOCK_DEF=$(1) CLOCK_SPEF=$(2) CLOCK_CORNER=$(3) CLOCK_SDC=$(FUNC_SDC) CLOCK_NAME=clk \
	CLOCK_INSERTION_LIMIT=$(CLOCK_INSERTION_LIMIT) CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) $(OPENROAD_RUN) scripts/clock_check.tcl > $(4) 2>&1
check-clock-tree: $(FINAL_DEF)
	@failed=0; for pair in $(CLOCK_CORNERS); do \
	  corner=$${pair%%:*}; spef=$(basename $(FINAL_DEF))_$${pair#*:}.spef; \
	  $(call CLOCK_CHECK,$(FINAL_DEF),$$spef,$$corner,$(FLOW_BUILD)/clock_check_$$corner.log) || failed=1; \
	  grep "^clock_check:" $(FLOW_BUILD)/clock_check_$$corner.log || tail -5 $(FLOW_BUILD)/clock_check_$$corner.log; \
	  grep -q "^clock_check: PASS $$corner" $(FLOW_BUILD)/clock_check_$$corner.log || failed=1; \
	done; \
	if [ $$failed -eq 0 ]; then echo "clock_check: PASS every corner"; else echo "clock_check: FAIL"; exit 1; fi

# Move an SRAM clock pin onto the clock root in a copy of the final DEF, and see the check fail on it
check-clock-tree-fault: $(FINAL_DEF)
	@mkdir -p $(FAULTS)
	@sed -f tests/cases/clock_tree_sram_on_root.sed $(FINAL_DEF) > $(FAULTS)/clock_tree_sram_on_root.def
	@if cmp -s $(FAULTS)/clock_tree_sram_on_root.def $(FINAL_DEF); then echo "clock_check: the fault planted nothing"; exit 1; fi
	@if $(call CLOCK_CHECK,$(FAULTS)/clock_tree_sram_on_root.def,,slow,$(FAULTS)/clock_tree_sram_on_root.log); then \
	  grep "^clock_check:" $(FAULTS)/clock_tree_sram_on_root.log; echo "clock_check: the SRAM on the clock root passed"; exit 1; fi
	@grep -q "^clock_check: FAIL slow: skew" $(FAULTS)/clock_tree_sram_on_root.log \
	  || { tail -5 $(FAULTS)/clock_tree_sram_on_root.log; echo "clock_check: the SRAM on the clock root failed for another reason"; exit 1; }
	@echo "clock_check: SRAM on the clock root caught, $$(grep -m1 'FAIL slow: skew' $(FAULTS)/clock_tree_sram_on_root.log)"
	@if $(call CLOCK_CHECK,$(FAULTS)/missing.def,,slow,$(FAULTS)/clock_tree_missing.log); then \
	  echo "clock_check: a missing layout passed"; exit 1; fi
	@echo "clock_check: missing layout caught, $$(grep -m1 'FAIL' $(FAULTS)/clock_tree_missing.log)"

# Floorplan and scan check of the placed design
FLOORPLAN_CHECK = FLOW_SETTINGS=$(1) CHECK_DEF=$(2) $(OPENROAD_RUN) scripts/check_floorplan.tcl > $(3) 2>&1
# Run the check on a layout (placed or routed) and pass only on its PASS line: DEF, log, layout kind, and the
# settings of a derivative
FLOORPLAN_CHECK_RUN = CHECK_LAYOUT=$(3) $(call FLOORPLAN_CHECK,$(or $(4),$(FLOW_SETTINGS)),$(1),$(2)); status=$$?; \
	  grep "^check_floorplan:" $(2); \
	  test $$status -eq 0 && grep -q "^check_floorplan: PASS" $(2)
check-floorplan: $(PLACED_DEF)
	@$(call FLOORPLAN_CHECK_RUN,$(PLACED_DEF),$(FLOW_BUILD)/check_floorplan.log,placed)

# The same check of the routed layout, which holds fill and hold delay cells; utilization is judged at placement only
check-floorplan-final: $(FINAL_DEF)
	@$(call FLOORPLAN_CHECK_RUN,$(FINAL_DEF),$(FLOW_BUILD)/check_floorplan_final.log,routed)

# Plant each fault of tests/cases in turn, and see the check fail on it
FAULTS := $(FLOW_BUILD)/faults
check-floorplan-faults: $(PLACED_DEF)
	@mkdir -p $(FAULTS)
	@for fault in tests/cases/floorplan_*.sed; do \
	  name=$$(basename $$fault .sed); \
	  sed -f $$fault $(PLACED_DEF) > $(FAULTS)/$$name.def; \
	  if cmp -s $(FAULTS)/$$name.def $(PLACED_DEF); then echo "check_floorplan: $$name planted nothing"; exit 1; fi; \
	  if $(call FLOORPLAN_CHECK,flow/settings.tcl,$(FAULTS)/$$name.def,$(FAULTS)/$$name.log); then \
	    echo "check_floorplan: $$name passed"; exit 1; fi; \
	  echo "check_floorplan: $$name caught, $$(grep -m1 'FAIL ' $(FAULTS)/$$name.log)"; \
	done
	@for fault in tests/cases/floorplan_*.tcl; do \
	  name=$$(basename $$fault .tcl); \
	  if $(call FLOORPLAN_CHECK,$$fault,$(PLACED_DEF),$(FAULTS)/$$name.log); then \
	    echo "check_floorplan: $$name passed"; exit 1; fi; \
	  echo "check_floorplan: $$name caught, $$(grep -m1 'FAIL ' $(FAULTS)/$$name.log)"; \
	done
	@if $(call FLOORPLAN_CHECK,flow/settings.tcl,$(FAULTS)/missing.def,$(FAULTS)/missing.log); then \
	  echo "check_floorplan: a missing layout passed"; exit 1; fi
	@echo "check_floorplan: missing layout caught, $$(grep -m1 'FAIL ' $(FAULTS)/missing.log)"
