# Second stepping: miss reads ahead of shot writes, in the derivative's outline at 125 MHz

REV2_SYNTH := $(REV2_BUILD)/synth
REV2_SYNTH_NETLIST := $(REV2_SYNTH)/$(TOP).v
REV2_SYNTH_SDC := $(REV2_SYNTH)/func.sdc
REV2_REVISION := $(REV2_BUILD)/revision
REV2_NETLIST := $(REV2_REVISION)/$(TOP).v
REV2_LAYOUT := $(REV2_BUILD)/layout

REV2_ECO := $(REV2_BUILD)/eco

# Folder of the signed-off layout: final.odb, final.def, final.gds, final.v and final_CORNER.spef
REV2_FINAL := $(REV2_ECO)
REV2_SETTINGS := flow/rev2_settings.tcl
REV2_REVISION_SETTINGS := eco/rev2_settings.tcl
REV2_SIGNOFF_CONFIG := signoff/aquifer_dcf_rev2_125.toml
REV2_PERIOD := 8.0

# The released layout whose pin order the second stepping keeps, as the derivative does
REV2_PIN_ORDER := $(PLACED_DEF)

.PHONY: rev2 rev2-synth rev2-layout rev2-stage-%

rev2: rev2-eco rev2-revision-proved rev2-final-proved
rev2-synth: $(REV2_SYNTH_NETLIST)

# Synthesize the second stepping's patched RTL with the functional constraints at the derivative's clock
REV2_SYNTH_RTL = $(patsubst rtl/%,$(REV2_BUILD)/rtl/%,$(RTL_FILES))
$(REV2_SYNTH_RTL): $(REV2_COPY) ;

INPUTS_rev2_synth = $(REV2_SYNTH_RTL) $(FUNC_SDC) $(TOOL_FILES)
$(REV2_SYNTH)/synth.sum: $(INPUTS_rev2_synth) FORCE
	@mkdir -p $(@D)
	@{ for file in $(INPUTS_rev2_synth); do sha256sum < $$file; done; echo $(INPUTS_rev2_synth) $(REV2_PERIOD); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "rev2: synthesis inputs changed"; fi

$(REV2_SYNTH_NETLIST): $(REV2_SYNTH)/synth.sum
	@{ echo "set clk_period $(REV2_PERIOD)"; cat $(FUNC_SDC); } > $(REV2_SYNTH_SDC)
	@echo "rev2: synthesis of $(words $(REV2_SYNTH_RTL)) patched files at $(REV2_PERIOD) ns started"
	@/usr/bin/time -f "rev2: synthesis took %e s, %M KB" $(SYNTH) $(REV2_SYNTH) $(TOP) $(REV2_SYNTH_SDC) $(REV2_SYNTH_RTL) \
	  > $(REV2_SYNTH)/synth.log 2>&1 \
	  || { tail -30 $(REV2_SYNTH)/synth.log; echo "rev2: synthesis failed, see $(REV2_SYNTH)/synth.log"; rm -f $@; exit 1; }
	@grep -h "$(SYNTH_SUMMARY)\|rev2: synthesis took" $(REV2_SYNTH)/synth.log || true

# The flow's stages in the second stepping's folder, with its settings, netlist and spare stage
REV2_FLOW = $(MAKE) --no-print-directory FLOW_BUILD=$(REV2_LAYOUT) NETLIST=$(REV2_NETLIST) \
	FLOW_SETTINGS=$(REV2_SETTINGS) PLACE_INPUT=$(REV2_LAYOUT)/spares.odb PIN_ORDER_LAYOUT=$(REV2_PIN_ORDER)

rev2-layout: $(REV2_NETLIST) $(REV2_PIN_ORDER)
	@$(REV2_FLOW) gds

# The derivative's last ECO stage on the routed layout: a buffer beside each input port whose wire runs
# farther than the flow's longest wire, then sizing and buffering on its extracted wires, as in the 125 MHz
# revision's round, to the margin that the flow aims at after routing
.PHONY: rev2-eco
rev2-eco: rev2-layout
	@$(MAKE) --no-print-directory $(REV2_ECO)/final.gds

REV2_ECO_INPUTS = $(REV2_LAYOUT)/final.odb $(foreach corner,$(ECO_CORNERS),$(REV2_LAYOUT)/final_$(corner).spef) \
	$(foreach corner,slow typical fast,$(REV2_LAYOUT)/final_$(corner).rules) eco/compact125_round.tcl eco/compact125_ports.tcl eco/common.tcl eco/settings.tcl \
	flow/load_corners.tcl flow/checks.tcl flow/settings.tcl $(REV2_SETTINGS) $(FUNC_SDC) $(SHIFT_SDC) $(TOOL_FILES) $(ECO_REPAIR_HOOK)
$(REV2_ECO)/round.sum: $(REV2_ECO_INPUTS) FORCE
	@mkdir -p $(@D)
	@{ for file in $(REV2_ECO_INPUTS); do sha256sum < $$file; done; echo $(REV2_ECO_INPUTS); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "rev2: ECO inputs changed"; fi

$(REV2_ECO)/round.odb: $(REV2_ECO)/round.sum
	@mkdir -p $(REV2_ECO)/reports
	@echo "rev2: ECO stage started"
	@FLOW_REPORTS=$(REV2_ECO)/reports FLOW_SETTINGS=$(REV2_SETTINGS) STAGE_INPUT=$(REV2_LAYOUT)/final.odb \
	  STAGE_SPEF_STEM=$(REV2_LAYOUT)/final STAGE_OUTPUT=$@ ECO_RULES_STEM=$(REV2_LAYOUT)/final TOP=$(TOP) \
	  SDC_FILE=$(FUNC_SDC) SHIFT_SDC_FILE=$(SHIFT_SDC) \
	  /usr/bin/time -f "rev2: ECO stage took %e s, %M KB" $(PNR) eco/compact125_round.tcl > $(REV2_ECO)/round.log 2>&1 \
	  || { tail -30 $(REV2_ECO)/round.log; echo "rev2: ECO stage failed, see $(REV2_ECO)/round.log"; rm -f $@; exit 1; }
	@grep -h "^eco: \|^check: \|^timing: " $(REV2_ECO)/round.log || true
	@python3 eco/touched.py $(REV2_LAYOUT)/final.def $(REV2_ECO)/round.def 100 > $(REV2_ECO)/round_touched.txt \
	  || { cat $(REV2_ECO)/round_touched.txt; rm -f $@; exit 1; }
	@cat $(REV2_ECO)/round_touched.txt

# The ECO stage's layout is the second stepping's
$(REV2_ECO)/final.odb: $(REV2_ECO)/round.odb
	@cp $< $@
	@cp $(REV2_ECO)/round.def $(REV2_ECO)/final.def
	@cp $(REV2_ECO)/round.v $(REV2_ECO)/final.v
	@for corner in $(ECO_CORNERS); do cp $(REV2_ECO)/round_$$corner.spef $(REV2_ECO)/final_$$corner.spef; done
$(REV2_ECO)/final.def $(REV2_ECO)/final.v $(foreach corner,$(ECO_CORNERS),$(REV2_ECO)/final_$(corner).spef): $(REV2_ECO)/final.odb

$(REV2_ECO)/final.gds: $(REV2_ECO)/final.def flow/gds.tcl flow/merge_gds.py flow/settings.tcl
	@STAGE_INPUT=$< STAGE_OUTPUT=$@ TOP=$(TOP) /usr/bin/time -f "rev2: gds took %e s, %M KB" tclsh flow/gds.tcl > $(REV2_ECO)/gds.log 2>&1 \
	  || { tail -20 $(REV2_ECO)/gds.log; echo "rev2: gds failed, see $(REV2_ECO)/gds.log"; rm -f $@; exit 1; }
	@grep -h "^merge_gds: wrote\|^rev2: " $(REV2_ECO)/gds.log

# Reference of the patched RTL, with the SRAM macros as boxes
REV2_REFERENCE := $(REV2_BUILD)/equiv/reference/ref.v
$(REV2_REFERENCE): $(REV2_SYNTH_RTL) tools/equiv.mk
	$(call equiv_reference,$@,$(REV2_SYNTH_RTL))

# Prove the routed netlist equal to the patched RTL
.PHONY: rev2-final-proved
rev2-final-proved: rev2-eco $(REV2_REFERENCE)
	$(call equiv_run,rev2_final,$(REV2_FINAL)/final.v,$(REV2_REFERENCE))

# One stage and those before it, such as rev2-stage-route
rev2-stage-%: $(REV2_NETLIST) $(REV2_PIN_ORDER)
	@$(REV2_FLOW) $*

# Own checks of the second stepping: floorplan and scan rules with its own outline and utilization on the placed
# and the routed layout, and on planted faults; clock insertion and skew at every corner; scan shift and the
# four-state run on the routed netlist; the REVISION trace
REV2_FINAL_DEF := $(REV2_FINAL)/final.def
REV2_PLACED_DEF := $(REV2_LAYOUT)/placed.def
REV2_OWN_CHECKS ?= check-floorplan-rev2 check-floorplan-rev2-final check-floorplan-rev2-faults \
	check-clock-tree-rev2 scan-check-rev2 xcheck-rev2 rev2-check-revision rev2-check-revision-faults
.PHONY: $(REV2_OWN_CHECKS) rev2-own

rev2-own:
	scripts/ci_steps.sh $(REV2_OWN_CHECKS)

check-floorplan-rev2: $(REV2_PLACED_DEF)
	@$(call FLOORPLAN_CHECK_RUN,$(REV2_PLACED_DEF),$(REV2_LAYOUT)/check_floorplan.log,placed,$(REV2_SETTINGS))

check-floorplan-rev2-final: $(REV2_FINAL_DEF)
	@$(call FLOORPLAN_CHECK_RUN,$(REV2_FINAL_DEF),$(REV2_FINAL)/check_floorplan_final.log,routed,$(REV2_SETTINGS))

# Must fail: the placed layout in the released die, and the routed layout with a spare flop on a clock net
check-floorplan-rev2-faults: $(REV2_PLACED_DEF) $(REV2_FINAL_DEF) tests/cases/compact125_floorplan_released_die.sed $(STEPPING_SPARE_FAULT)
	@mkdir -p $(REV2_FINAL)/faults
	@sed -f tests/cases/compact125_floorplan_released_die.sed $(REV2_PLACED_DEF) > $(REV2_FINAL)/faults/released_die.def
	@awk -f $(STEPPING_SPARE_FAULT) $(REV2_FINAL_DEF) > $(REV2_FINAL)/faults/spare_flop_clocked.def
	@for name in released_die spare_flop_clocked; do \
	  layout=$$( [ $$name = released_die ] && echo placed || echo routed ); \
	  if cmp -s $(REV2_FINAL)/faults/$$name.def $$( [ $$name = released_die ] && echo $(REV2_PLACED_DEF) || echo $(REV2_FINAL_DEF) ); then \
	    echo "check_floorplan: $$name planted nothing"; exit 1; fi; \
	  if CHECK_LAYOUT=$$layout $(call FLOORPLAN_CHECK,$(REV2_SETTINGS),$(REV2_FINAL)/faults/$$name.def,$(REV2_FINAL)/faults/$$name.log); then \
	    echo "check_floorplan: $$name passed"; exit 1; fi; \
	  echo "check_floorplan: $$name caught, $$(grep -m1 'FAIL ' $(REV2_FINAL)/faults/$$name.log)"; \
	done
	@grep -q "^check_floorplan: FAIL die area .* is over" $(REV2_FINAL)/faults/released_die.log \
	  || { echo "check_floorplan: the released die failed for another reason"; exit 1; }
	@grep -q "^check_floorplan: FAIL spare flop .* on the clock net" $(REV2_FINAL)/faults/spare_flop_clocked.log \
	  || { echo "check_floorplan: the clocked spare flop failed for another reason"; exit 1; }

check-clock-tree-rev2: $(REV2_FINAL_DEF)
	@failed=0; for pair in $(CLOCK_CORNERS); do \
	  corner=$${pair%%:*}; spef=$(REV2_FINAL)/final_$${pair#*:}.spef; \
	  $(call CLOCK_CHECK,$(REV2_FINAL_DEF),$$spef,$$corner,$(REV2_FINAL)/clock_check_$$corner.log) || failed=1; \
	  grep "^clock_check:" $(REV2_FINAL)/clock_check_$$corner.log || tail -5 $(REV2_FINAL)/clock_check_$$corner.log; \
	  grep -q "^clock_check: PASS $$corner" $(REV2_FINAL)/clock_check_$$corner.log || failed=1; \
	done; \
	if [ $$failed -eq 0 ]; then echo "clock_check: PASS every corner"; else echo "clock_check: FAIL"; exit 1; fi

scan-check-rev2: tb/checks/scan_tb.v scripts/scan_chains.tcl $(REV2_FINAL)/final.v
	$(call scan_run,rev2,$(REV2_FINAL)/final.v,$(REV2_LAYOUT)/reports/scan_chains.rpt)

xcheck-rev2: tb/checks/xcheck_tb.v $(REV2_FINAL)/final.v
	$(call xcheck_run,rev2,$(REV2_FINAL)/final.v $(CHECKS_KIT),the netlist of the second stepping)

# Pictures of the routed layout and of the global routing congestion, by gcell and overflow
REV2_PICTURE := doc/images/rev2_routed.png
REV2_CONGESTION_PICTURE := doc/images/rev2_congestion.png
.PHONY: rev2-pictures
rev2-pictures: $(REV2_PICTURE) $(REV2_CONGESTION_PICTURE)

$(REV2_PICTURE): $(REV2_FINAL_DEF) flow/picture.tcl
	@PICTURE_DEF=$< PICTURE=$@ PICTURE_WIDTH=$(PICTURE_WIDTH) $(OPENROAD_GUI) -exit flow/picture.tcl > $(REV2_FINAL)/picture.log 2>&1 \
	  || { tail -20 $(REV2_FINAL)/picture.log; exit 1; }
	@grep "^picture:" $(REV2_FINAL)/picture.log
	@test -s $@ || { echo "rev2: no picture written, see $(REV2_FINAL)/picture.log"; exit 1; }

$(REV2_CONGESTION_PICTURE): $(REV2_LAYOUT)/routed.def $(REV2_LAYOUT)/reports/congestion.rpt flow/congestion_picture.py
	@$(PYTHON_EXE) flow/congestion_picture.py $< $(REV2_LAYOUT)/reports/congestion.rpt \
	  $$(echo 'source flow/settings.tcl; puts [join $$macro_lefs]' | BUILD=$(REV2_BUILD) tclsh) -o $@ --width $(PICTURE_WIDTH)


.PHONY: rev2-revision rev2-revision-proved rev2-check-revision rev2-check-revision-faults
rev2-revision: $(REV2_NETLIST)
rev2-revision-proved: $(REV2_REVISION)/revision.proved

# Rerun the step only when the sum of its inputs' contents changes
REV2_REVISION_INPUTS = $(REV2_SYNTH_NETLIST) scripts/revision_ties.tcl eco/metal125_settings.tcl $(REV2_REVISION_SETTINGS) flow/settings.tcl \
	$(TOOL_FILES)
$(REV2_REVISION)/inputs.sum: $(REV2_REVISION_INPUTS) FORCE
	@mkdir -p $(@D)
	@{ for file in $(REV2_REVISION_INPUTS); do sha256sum < $$file; done; echo $(REV2_REVISION_INPUTS); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "rev2: revision inputs changed"; fi

# Give each REVISION bit its own tie cell and multiplexer in the synthesized netlist
$(REV2_NETLIST): $(REV2_REVISION)/inputs.sum
	@mkdir -p $(@D)
	@REVISION_SETTINGS=$(REV2_REVISION_SETTINGS) REVISION_NETLIST_IN=$(REV2_SYNTH_NETLIST) REVISION_NETLIST_OUT=$@ TOP=$(TOP) \
	  $(PNR) scripts/revision_ties.tcl > $(REV2_REVISION)/revision.log 2>&1 \
	  || { tail -20 $(REV2_REVISION)/revision.log; echo "rev2: revision step failed, see $(REV2_REVISION)/revision.log"; rm -f $@; exit 1; }
	@grep "^revision: " $(REV2_REVISION)/revision.log

# Prove the netlist equal to the second stepping's patched RTL
$(REV2_REVISION)/revision.proved: $(REV2_NETLIST) $(REV2_REFERENCE)
	$(call equiv_run,rev2_revision,$(REV2_NETLIST),$(REV2_REFERENCE))
	@touch $@

# Trace each bit of the routed layout to a tie cell of its own; pass only on the PASS line
REV2_CHECK = FLOW_SETTINGS=$(REV2_SETTINGS) REVISION_SETTINGS=$(REV2_REVISION_SETTINGS) REVISION_CHECK_DEF=$(1) $(OPENROAD_RUN) scripts/check_revision.tcl > $(2) 2>&1
rev2-check-revision: $(REV2_FINAL)/final.def
	@$(call REV2_CHECK,$<,$(REV2_FINAL)/check_revision.log); status=$$?; \
	  grep "^check_revision:" $(REV2_FINAL)/check_revision.log; \
	  test $$status -eq 0 && grep -q "^check_revision: PASS" $(REV2_FINAL)/check_revision.log

# Plant each fault of tests/cases in a copy of the layout and see the check fail with the case's message
REV2_FAULTS := $(REV2_FINAL)/revision_faults
rev2-check-revision-faults: $(REV2_FINAL)/final.def
	@mkdir -p $(REV2_FAULTS)
	@for fault in tests/cases/revision_*.sed tests/cases/revision_*.tcl; do \
	  name=$$(basename $${fault%.*}); \
	  case $$fault in \
	    *.sed) sed -f $$fault $< > $(REV2_FAULTS)/$$name.def;; \
	    *.tcl) FLOW_SETTINGS=$(REV2_SETTINGS) REVISION_SETTINGS=$(REV2_REVISION_SETTINGS) FAULT_INPUT=$< FAULT_OUTPUT=$(REV2_FAULTS)/$$name.def \
	      $(OPENROAD_RUN) $$fault > $(REV2_FAULTS)/$$name.plant.log 2>&1 || { tail -5 $(REV2_FAULTS)/$$name.plant.log; exit 1; };; \
	  esac; \
	  if cmp -s $(REV2_FAULTS)/$$name.def $<; then echo "check_revision: $$name planted nothing"; exit 1; fi; \
	  if $(call REV2_CHECK,$(REV2_FAULTS)/$$name.def,$(REV2_FAULTS)/$$name.log); then \
	    echo "check_revision: $$name passed"; exit 1; fi; \
	  expected="$$(sed -n 's/^# Fails with: //p' $$fault)"; \
	  test -n "$$expected" || { echo "check_revision: $$name names no message"; exit 1; }; \
	  grep -q "^check_revision: FAIL $$expected" $(REV2_FAULTS)/$$name.log \
	    || { grep "^check_revision:" $(REV2_FAULTS)/$$name.log; echo "check_revision: $$name failed without \"$$expected\""; exit 1; }; \
	  echo "check_revision: $$name caught, $$(grep -m1 "FAIL $$expected" $(REV2_FAULTS)/$$name.log)"; \
	done
	@if $(call REV2_CHECK,$(REV2_FAULTS)/missing.def,$(REV2_FAULTS)/missing.log); then \
	  echo "check_revision: a missing layout passed"; exit 1; fi
	@echo "check_revision: missing layout caught, $$(grep -m1 'FAIL ' $(REV2_FAULTS)/missing.log)"
