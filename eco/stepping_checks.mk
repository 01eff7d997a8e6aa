# Own checks of the next stepping's revisions

# Layouts of the spare revision and the metal-only revision
SPARE125_LAYOUT ?= $(BUILD)/spare125/layout
SPARE125_FINAL_DEF ?= $(SPARE125_LAYOUT)/final.def
METAL125_LAYOUT ?= $(BUILD)/metal125/layout
METAL125_FINAL_DEF ?= $(METAL125_LAYOUT)/final.def

STEPPING_REVISIONS := spare125 metal125
STEPPING_LAYOUT_spare125 = $(SPARE125_LAYOUT)
STEPPING_DEF_spare125 = $(SPARE125_FINAL_DEF)
STEPPING_NAME_spare125 := the spare revision
STEPPING_LAYOUT_metal125 = $(METAL125_LAYOUT)
STEPPING_DEF_metal125 = $(METAL125_FINAL_DEF)
STEPPING_NAME_metal125 := the metal-only revision
STEPPING_SPARE_FAULT := tests/cases/floorplan_spare_flop_clocked.awk

# Own checks of each revision, as for the fixed one: clock insertion and skew on its extracted wires at every
# corner, floorplan and scan rules on its routed layout and on a copy with a spare flop on a clock net, scan
# shift through its netlist, and the four-state check
SPARE125_OWN_CHECKS ?= check-floorplan-spare125 check-floorplan-spare125-fault check-clock-tree-spare125 scan-check-spare125 xcheck-spare125
METAL125_OWN_CHECKS ?= check-floorplan-metal125 check-floorplan-metal125-fault check-clock-tree-metal125 scan-check-metal125 xcheck-metal125
STEPPING_CLOCK_CHECKS := $(addprefix check-clock-tree-,$(STEPPING_REVISIONS))
STEPPING_SCAN_CHECKS := $(addprefix scan-check-,$(STEPPING_REVISIONS))
STEPPING_FLOORPLAN_CHECKS := $(addprefix check-floorplan-,$(STEPPING_REVISIONS))
STEPPING_FLOORPLAN_FAULTS := $(addsuffix -fault,$(STEPPING_FLOORPLAN_CHECKS))
STEPPING_XCHECKS := $(addprefix xcheck-,$(STEPPING_REVISIONS))
.PHONY: $(STEPPING_CLOCK_CHECKS) $(STEPPING_SCAN_CHECKS) $(STEPPING_FLOORPLAN_CHECKS) $(STEPPING_FLOORPLAN_FAULTS) $(STEPPING_XCHECKS)

# Clock tree at every corner
$(STEPPING_CLOCK_CHECKS): check-clock-tree-%: $$(STEPPING_DEF_$$*)
	@failed=0; for pair in $(CLOCK_CORNERS); do \
	  corner=$${pair%%:*}; spef=$(STEPPING_LAYOUT_$*)/final_$${pair#*:}.spef; \
	  $(call CLOCK_CHECK,$(STEPPING_DEF_$*),$$spef,$$corner,$(STEPPING_LAYOUT_$*)/clock_check_$$corner.log) || failed=1; \
	  grep "^clock_check:" $(STEPPING_LAYOUT_$*)/clock_check_$$corner.log || tail -5 $(STEPPING_LAYOUT_$*)/clock_check_$$corner.log; \
	  grep -q "^clock_check: PASS $$corner" $(STEPPING_LAYOUT_$*)/clock_check_$$corner.log || failed=1; \
	done; \
	if [ $$failed -eq 0 ]; then echo "clock_check: PASS every corner"; else echo "clock_check: FAIL"; exit 1; fi

# Scan shift through the netlist
$(STEPPING_SCAN_CHECKS): scan-check-%: tb/checks/scan_tb.v scripts/scan_chains.tcl $$(STEPPING_LAYOUT_$$*)/final.v
	$(call scan_run,$*,$(STEPPING_LAYOUT_$*)/final.v)

# Floorplan and scan rules on the routed layout
$(STEPPING_FLOORPLAN_CHECKS): check-floorplan-%: $$(STEPPING_DEF_$$*)
	@$(call FLOORPLAN_CHECK_RUN,$(STEPPING_DEF_$*),$(STEPPING_LAYOUT_$*)/check_floorplan.log,routed)

# Must fail: the routed layout with one spare flop's clock pin moved onto a clock net, on that finding alone
$(STEPPING_FLOORPLAN_FAULTS): check-floorplan-%-fault: $$(STEPPING_DEF_$$*) $(STEPPING_SPARE_FAULT)
	@mkdir -p $(STEPPING_LAYOUT_$*)/faults
	@awk -f $(STEPPING_SPARE_FAULT) $(STEPPING_DEF_$*) > $(STEPPING_LAYOUT_$*)/faults/floorplan_spare_flop_clocked.def \
	  || { echo "check_floorplan: the fault planted nothing"; exit 1; }
	@if cmp -s $(STEPPING_LAYOUT_$*)/faults/floorplan_spare_flop_clocked.def $(STEPPING_DEF_$*); then echo "check_floorplan: the fault planted nothing"; exit 1; fi
	@if CHECK_LAYOUT=routed $(call FLOORPLAN_CHECK,flow/settings.tcl,$(STEPPING_LAYOUT_$*)/faults/floorplan_spare_flop_clocked.def,$(STEPPING_LAYOUT_$*)/faults/floorplan_spare_flop_clocked.log); then \
	  echo "check_floorplan: the routed layout with a clocked spare flop passed"; exit 1; fi
	@grep -q "^check_floorplan: FAIL spare flop .* on the clock net" $(STEPPING_LAYOUT_$*)/faults/floorplan_spare_flop_clocked.log \
	  || { tail -5 $(STEPPING_LAYOUT_$*)/faults/floorplan_spare_flop_clocked.log; echo "check_floorplan: the clocked spare flop failed for another reason"; exit 1; }
	@test $$(grep -c "^check_floorplan: FAIL " $(STEPPING_LAYOUT_$*)/faults/floorplan_spare_flop_clocked.log) -eq 1 \
	  || { grep "^check_floorplan: FAIL " $(STEPPING_LAYOUT_$*)/faults/floorplan_spare_flop_clocked.log; echo "check_floorplan: the clocked spare flop failed for more than that reason"; exit 1; }
	@echo "check_floorplan: routed layout with a clocked spare flop caught, $$(grep -m1 'FAIL spare flop' $(STEPPING_LAYOUT_$*)/faults/floorplan_spare_flop_clocked.log)"

# Four-state check on the netlist
$(STEPPING_XCHECKS): xcheck-%: tb/checks/xcheck_tb.v $$(STEPPING_LAYOUT_$$*)/final.v
	$(call xcheck_run,$*,$(STEPPING_LAYOUT_$*)/final.v $(CHECKS_KIT),the netlist of $(STEPPING_NAME_$*))
