# Layouts in the derivative's outline

# Planted fault of the routed layout: one spare flop's clock pin on a clock net
DERIVATIVE_SPARE_FAULT := tests/cases/floorplan_spare_flop_clocked.awk

# Rules of one revision laid out in the derivative's outline at 125 MHz: synthesis of its patched RTL, the
# REVISION tie cells, the flow in the fixed core with spare cells, the last ECO stage, the proofs, the own
# checks and the pictures. The revision's file sets PREFIX_BUILD, PREFIX_SETTINGS, PREFIX_SIGNOFF_CONFIG,
# PREFIX_SYNTH_RTL and PREFIX_REFERENCE first, and PREFIX_REVISION_SETTINGS where its REVISION bits are not
# the next stepping's.
# arguments: name of targets and folders, variable prefix, what the four-state run names
define derivative_rules
$(2)_SYNTH := $$($(2)_BUILD)/synth
$(2)_SYNTH_NETLIST := $$($(2)_SYNTH)/$$(TOP).v
$(2)_SYNTH_SDC := $$($(2)_SYNTH)/func.sdc
$(2)_REVISION := $$($(2)_BUILD)/revision
$(2)_NETLIST := $$($(2)_REVISION)/$$(TOP).v
$(2)_LAYOUT := $$($(2)_BUILD)/layout
$(2)_ECO := $$($(2)_BUILD)/eco
$(2)_PERIOD := 8.0
$(2)_REVISION_ENV = $$(if $$($(2)_REVISION_SETTINGS),REVISION_SETTINGS=$$($(2)_REVISION_SETTINGS))

# Folder of the signed-off layout: final.odb, final.def, final.gds, final.v and final_CORNER.spef
$(2)_FINAL := $$($(2)_ECO)

# The released layout, whose pin order the derivative keeps
$(2)_PIN_ORDER := $$(PLACED_DEF)

.PHONY: $(1) $(1)-synth $(1)-layout $(1)-stage-%

$(1): $(1)-eco $(1)-revision-proved $(1)-final-proved
$(1)-synth: $$($(2)_SYNTH_NETLIST)

# Synthesize the revision's patched RTL with the functional constraints at the derivative's clock
INPUTS_$(1)_synth = $$($(2)_SYNTH_RTL) $$(FUNC_SDC) $$(TOOL_FILES)
$$($(2)_SYNTH)/synth.sum: $$(INPUTS_$(1)_synth) FORCE
	@mkdir -p $$(@D)
	@{ for file in $$(INPUTS_$(1)_synth); do sha256sum < $$$$file; done; echo $$(INPUTS_$(1)_synth) $$($(2)_PERIOD); } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; echo "$(1): synthesis inputs changed"; fi

$$($(2)_SYNTH_NETLIST): $$($(2)_SYNTH)/synth.sum
	@{ echo "set clk_period $$($(2)_PERIOD)"; cat $$(FUNC_SDC); } > $$($(2)_SYNTH_SDC)
	@echo "$(1): synthesis of $$(words $$($(2)_SYNTH_RTL)) patched files at $$($(2)_PERIOD) ns started"
	@/usr/bin/time -f "$(1): synthesis took %e s, %M KB" $$(SYNTH) $$($(2)_SYNTH) $$(TOP) $$($(2)_SYNTH_SDC) $$($(2)_SYNTH_RTL) \
	  > $$($(2)_SYNTH)/synth.log 2>&1 \
	  || { tail -30 $$($(2)_SYNTH)/synth.log; echo "$(1): synthesis failed, see $$($(2)_SYNTH)/synth.log"; rm -f $$@; exit 1; }
	@grep -h "$$(SYNTH_SUMMARY)\|$(1): synthesis took" $$($(2)_SYNTH)/synth.log || true

# The flow's stages in the revision's folder, with its settings, netlist and spare stage
$(2)_FLOW = $$(MAKE) --no-print-directory FLOW_BUILD=$$($(2)_LAYOUT) NETLIST=$$($(2)_NETLIST) \
	FLOW_SETTINGS=$$($(2)_SETTINGS) PLACE_INPUT=$$($(2)_LAYOUT)/spares.odb PIN_ORDER_LAYOUT=$$($(2)_PIN_ORDER)

$(1)-layout: $$($(2)_NETLIST) $$($(2)_PIN_ORDER)
	@$$($(2)_FLOW) gds

# Files of the layout that the later rules read. The flow's own make writes them, so make -n, which writes
# nothing, needs them named to go on past the layout. That make has its own rules for its folder.
ifneq ($$(FLOW_BUILD),$$($(2)_LAYOUT))
$$($(2)_LAYOUT)/final.odb $$($(2)_LAYOUT)/placed.def $$($(2)_LAYOUT)/routed.def $$($(2)_LAYOUT)/reports/congestion.rpt \
	$$(foreach corner,$$(ECO_CORNERS),$$($(2)_LAYOUT)/final_$$(corner).spef) \
	$$(foreach corner,slow typical fast,$$($(2)_LAYOUT)/final_$$(corner).rules): ;
endif

# Last ECO stage on the routed layout: a buffer beside each input port whose wire runs farther than the
# flow's longest wire, then sizing and buffering on its extracted wires, as in the 125 MHz revision's round,
# to the margin that the flow aims at after routing
.PHONY: $(1)-eco
$(1)-eco: $(1)-layout
	@$$(MAKE) --no-print-directory $$($(2)_ECO)/final.gds

$(2)_ECO_INPUTS = $$($(2)_LAYOUT)/final.odb $$(foreach corner,$$(ECO_CORNERS),$$($(2)_LAYOUT)/final_$$(corner).spef) \
	$$(foreach corner,slow typical fast,$$($(2)_LAYOUT)/final_$$(corner).rules) eco/compact125_round.tcl eco/compact125_ports.tcl eco/common.tcl eco/settings.tcl \
	flow/load_corners.tcl flow/checks.tcl flow/settings.tcl $$($(2)_SETTINGS) $$(FUNC_SDC) $$(SHIFT_SDC) $$(TOOL_FILES) $$(ECO_REPAIR_HOOK)
$$($(2)_ECO)/round.sum: $$($(2)_ECO_INPUTS) FORCE
	@mkdir -p $$(@D)
	@{ for file in $$($(2)_ECO_INPUTS); do sha256sum < $$$$file; done; echo $$($(2)_ECO_INPUTS); } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; echo "$(1): ECO inputs changed"; fi

$$($(2)_ECO)/round.odb: $$($(2)_ECO)/round.sum
	@mkdir -p $$($(2)_ECO)/reports
	@echo "$(1): ECO stage started"
	@FLOW_REPORTS=$$($(2)_ECO)/reports FLOW_SETTINGS=$$($(2)_SETTINGS) STAGE_INPUT=$$($(2)_LAYOUT)/final.odb \
	  STAGE_SPEF_STEM=$$($(2)_LAYOUT)/final STAGE_OUTPUT=$$@ ECO_RULES_STEM=$$($(2)_LAYOUT)/final TOP=$$(TOP) \
	  SDC_FILE=$$(FUNC_SDC) SHIFT_SDC_FILE=$$(SHIFT_SDC) \
	  /usr/bin/time -f "$(1): ECO stage took %e s, %M KB" $$(PNR) eco/compact125_round.tcl > $$($(2)_ECO)/round.log 2>&1 \
	  || { tail -30 $$($(2)_ECO)/round.log; echo "$(1): ECO stage failed, see $$($(2)_ECO)/round.log"; rm -f $$@; exit 1; }
	@grep -h "^eco: \|^check: \|^timing: " $$($(2)_ECO)/round.log || true
	@python3 eco/touched.py $$($(2)_LAYOUT)/final.def $$($(2)_ECO)/round.def 100 > $$($(2)_ECO)/round_touched.txt \
	  || { cat $$($(2)_ECO)/round_touched.txt; rm -f $$@; exit 1; }
	@cat $$($(2)_ECO)/round_touched.txt

# The ECO stage's layout is the revision's
$$($(2)_ECO)/final.odb: $$($(2)_ECO)/round.odb
	@cp $$< $$@
	@cp $$($(2)_ECO)/round.def $$($(2)_ECO)/final.def
	@cp $$($(2)_ECO)/round.v $$($(2)_ECO)/final.v
	@for corner in $$(ECO_CORNERS); do cp $$($(2)_ECO)/round_$$$$corner.spef $$($(2)_ECO)/final_$$$$corner.spef; done
$$($(2)_ECO)/final.def $$($(2)_ECO)/final.v $$(foreach corner,$$(ECO_CORNERS),$$($(2)_ECO)/final_$$(corner).spef): $$($(2)_ECO)/final.odb

# The database is named too, because make takes the DEF, which has no recipe of its own, as unchanged in a
# build that remakes the ECO stage
$$($(2)_ECO)/final.gds: $$($(2)_ECO)/final.def $$($(2)_ECO)/final.odb flow/gds.tcl flow/merge_gds.py flow/settings.tcl
	@STAGE_INPUT=$$< STAGE_OUTPUT=$$@ TOP=$$(TOP) /usr/bin/time -f "$(1): gds took %e s, %M KB" tclsh flow/gds.tcl > $$($(2)_ECO)/gds.log 2>&1 \
	  || { tail -20 $$($(2)_ECO)/gds.log; echo "$(1): gds failed, see $$($(2)_ECO)/gds.log"; rm -f $$@; exit 1; }
	@grep -h "^merge_gds: wrote\|^$(1): " $$($(2)_ECO)/gds.log

# Prove the routed netlist equal to the patched RTL
.PHONY: $(1)-final-proved
$(1)-final-proved: $(1)-eco $$($(2)_REFERENCE)
	$$(call equiv_run,$(1)_final,$$($(2)_FINAL)/final.v,$$($(2)_REFERENCE))

# One stage and those before it, such as $(1)-stage-route
$(1)-stage-%: $$($(2)_NETLIST) $$($(2)_PIN_ORDER)
	@$$($(2)_FLOW) $$*

# Own checks: floorplan and scan rules with the derivative's outline and utilization on the placed
# and the routed layout, and on planted faults; clock insertion and skew at every corner; scan shift and the
# four-state run on the routed netlist; the REVISION trace
$(2)_FINAL_DEF := $$($(2)_FINAL)/final.def
$(2)_PLACED_DEF := $$($(2)_LAYOUT)/placed.def
$(2)_OWN_CHECKS ?= check-floorplan-$(1) check-floorplan-$(1)-final check-floorplan-$(1)-faults \
	check-clock-tree-$(1) scan-check-$(1) xcheck-$(1) $(1)-check-revision $(1)-check-revision-faults
.PHONY: $$($(2)_OWN_CHECKS) $(1)-own

$(1)-own:
	scripts/ci_steps.sh $$($(2)_OWN_CHECKS)

check-floorplan-$(1): $$($(2)_PLACED_DEF)
	@$$(call FLOORPLAN_CHECK_RUN,$$($(2)_PLACED_DEF),$$($(2)_LAYOUT)/check_floorplan.log,placed,$$($(2)_SETTINGS))

check-floorplan-$(1)-final: $$($(2)_FINAL_DEF)
	@$$(call FLOORPLAN_CHECK_RUN,$$($(2)_FINAL_DEF),$$($(2)_FINAL)/check_floorplan_final.log,routed,$$($(2)_SETTINGS))

# Must fail: the placed layout in the released die, and the routed layout with a spare flop on a clock net
check-floorplan-$(1)-faults: $$($(2)_PLACED_DEF) $$($(2)_FINAL_DEF) tests/cases/compact125_floorplan_released_die.sed $$(DERIVATIVE_SPARE_FAULT)
	@mkdir -p $$($(2)_FINAL)/faults
	@sed -f tests/cases/compact125_floorplan_released_die.sed $$($(2)_PLACED_DEF) > $$($(2)_FINAL)/faults/released_die.def
	@awk -f $$(DERIVATIVE_SPARE_FAULT) $$($(2)_FINAL_DEF) > $$($(2)_FINAL)/faults/spare_flop_clocked.def
	@for name in released_die spare_flop_clocked; do \
	  layout=$$$$( [ $$$$name = released_die ] && echo placed || echo routed ); \
	  if cmp -s $$($(2)_FINAL)/faults/$$$$name.def $$$$( [ $$$$name = released_die ] && echo $$($(2)_PLACED_DEF) || echo $$($(2)_FINAL_DEF) ); then \
	    echo "check_floorplan: $$$$name planted nothing"; exit 1; fi; \
	  if CHECK_LAYOUT=$$$$layout $$(call FLOORPLAN_CHECK,$$($(2)_SETTINGS),$$($(2)_FINAL)/faults/$$$$name.def,$$($(2)_FINAL)/faults/$$$$name.log); then \
	    echo "check_floorplan: $$$$name passed"; exit 1; fi; \
	  echo "check_floorplan: $$$$name caught, $$$$(grep -m1 'FAIL ' $$($(2)_FINAL)/faults/$$$$name.log)"; \
	done
	@grep -q "^check_floorplan: FAIL die area .* is over" $$($(2)_FINAL)/faults/released_die.log \
	  || { echo "check_floorplan: the released die failed for another reason"; exit 1; }
	@grep -q "^check_floorplan: FAIL spare flop .* on the clock net" $$($(2)_FINAL)/faults/spare_flop_clocked.log \
	  || { echo "check_floorplan: the clocked spare flop failed for another reason"; exit 1; }

check-clock-tree-$(1): $$($(2)_FINAL_DEF)
	@failed=0; for pair in $$(CLOCK_CORNERS); do \
	  corner=$$$${pair%%:*}; spef=$$($(2)_FINAL)/final_$$$${pair#*:}.spef; \
	  $$(call CLOCK_CHECK,$$($(2)_FINAL_DEF),$$$$spef,$$$$corner,$$($(2)_FINAL)/clock_check_$$$$corner.log) || failed=1; \
	  grep "^clock_check:" $$($(2)_FINAL)/clock_check_$$$$corner.log || tail -5 $$($(2)_FINAL)/clock_check_$$$$corner.log; \
	  grep -q "^clock_check: PASS $$$$corner" $$($(2)_FINAL)/clock_check_$$$$corner.log || failed=1; \
	done; \
	if [ $$$$failed -eq 0 ]; then echo "clock_check: PASS every corner"; else echo "clock_check: FAIL"; exit 1; fi

scan-check-$(1): tb/checks/scan_tb.v scripts/scan_chains.tcl $$($(2)_FINAL)/final.v
	$$(call scan_run,$(1),$$($(2)_FINAL)/final.v,$$($(2)_LAYOUT)/reports/scan_chains.rpt)

xcheck-$(1): tb/checks/xcheck_tb.v $$($(2)_FINAL)/final.v
	$$(call xcheck_run,$(1),$$($(2)_FINAL)/final.v $$(CHECKS_KIT),$(3))

# Pictures of the routed layout and of the global routing congestion, by gcell and overflow
$(2)_PICTURE := doc/images/$(1)_routed.png
$(2)_CONGESTION_PICTURE := doc/images/$(1)_congestion.png
.PHONY: $(1)-pictures
$(1)-pictures: $$($(2)_PICTURE) $$($(2)_CONGESTION_PICTURE)

$$($(2)_PICTURE): $$($(2)_FINAL_DEF) flow/picture.tcl
	@PICTURE_DEF=$$< PICTURE=$$@ PICTURE_WIDTH=$$(PICTURE_WIDTH) $$(OPENROAD_GUI) -exit flow/picture.tcl > $$($(2)_FINAL)/picture.log 2>&1 \
	  || { tail -20 $$($(2)_FINAL)/picture.log; exit 1; }
	@grep "^picture:" $$($(2)_FINAL)/picture.log
	@test -s $$@ || { echo "$(1): no picture written, see $$($(2)_FINAL)/picture.log"; exit 1; }

$$($(2)_CONGESTION_PICTURE): $$($(2)_LAYOUT)/routed.def $$($(2)_LAYOUT)/reports/congestion.rpt flow/congestion_picture.py
	@$$(PYTHON_EXE) flow/congestion_picture.py $$< $$($(2)_LAYOUT)/reports/congestion.rpt \
	  $$$$(echo 'source flow/settings.tcl; puts [join $$$$macro_lefs]' | BUILD=$$($(2)_BUILD) tclsh) -o $$@ --width $$(PICTURE_WIDTH)

.PHONY: $(1)-revision $(1)-revision-proved $(1)-check-revision $(1)-check-revision-faults
$(1)-revision: $$($(2)_NETLIST)
$(1)-revision-proved: $$($(2)_REVISION)/revision.proved

# Rerun the step only when the sum of its inputs' contents changes
$(2)_REVISION_INPUTS = $$($(2)_SYNTH_NETLIST) scripts/revision_ties.tcl eco/metal125_settings.tcl $$($(2)_REVISION_SETTINGS) flow/settings.tcl \
	$$(TOOL_FILES)
$$($(2)_REVISION)/inputs.sum: $$($(2)_REVISION_INPUTS) FORCE
	@mkdir -p $$(@D)
	@{ for file in $$($(2)_REVISION_INPUTS); do sha256sum < $$$$file; done; echo $$($(2)_REVISION_INPUTS); } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; echo "$(1): revision inputs changed"; fi

# Give each REVISION bit its own tie cell and multiplexer in the synthesized netlist
$$($(2)_NETLIST): $$($(2)_REVISION)/inputs.sum
	@mkdir -p $$(@D)
	@$$($(2)_REVISION_ENV) REVISION_NETLIST_IN=$$($(2)_SYNTH_NETLIST) REVISION_NETLIST_OUT=$$@ TOP=$$(TOP) \
	  $$(PNR) scripts/revision_ties.tcl > $$($(2)_REVISION)/revision.log 2>&1 \
	  || { tail -20 $$($(2)_REVISION)/revision.log; echo "$(1): revision step failed, see $$($(2)_REVISION)/revision.log"; rm -f $$@; exit 1; }
	@grep "^revision: " $$($(2)_REVISION)/revision.log

# Prove the netlist equal to the revision's patched RTL
$$($(2)_REVISION)/revision.proved: $$($(2)_NETLIST) $$($(2)_REFERENCE)
	$$(call equiv_run,$(1)_revision,$$($(2)_NETLIST),$$($(2)_REFERENCE))
	@touch $$@

# Trace each bit of the routed layout to a tie cell of its own; pass only on the PASS line
$(2)_CHECK = FLOW_SETTINGS=$$($(2)_SETTINGS) $$($(2)_REVISION_ENV) REVISION_CHECK_DEF=$$(1) $$(OPENROAD_RUN) scripts/check_revision.tcl > $$(2) 2>&1
$(1)-check-revision: $$($(2)_FINAL)/final.def
	@$$(call $(2)_CHECK,$$<,$$($(2)_FINAL)/check_revision.log); status=$$$$?; \
	  grep "^check_revision:" $$($(2)_FINAL)/check_revision.log; \
	  test $$$$status -eq 0 && grep -q "^check_revision: PASS" $$($(2)_FINAL)/check_revision.log

# Plant each fault of tests/cases in a copy of the layout and see the check fail with the case's message
$(2)_FAULTS := $$($(2)_FINAL)/revision_faults
$(1)-check-revision-faults: $$($(2)_FINAL)/final.def
	@mkdir -p $$($(2)_FAULTS)
	@for fault in tests/cases/revision_*.sed tests/cases/revision_*.tcl; do \
	  name=$$$$(basename $$$${fault%.*}); \
	  case $$$$fault in \
	    *.sed) sed -f $$$$fault $$< > $$($(2)_FAULTS)/$$$$name.def;; \
	    *.tcl) FLOW_SETTINGS=$$($(2)_SETTINGS) $$($(2)_REVISION_ENV) FAULT_INPUT=$$< FAULT_OUTPUT=$$($(2)_FAULTS)/$$$$name.def \
	      $$(OPENROAD_RUN) $$$$fault > $$($(2)_FAULTS)/$$$$name.plant.log 2>&1 || { tail -5 $$($(2)_FAULTS)/$$$$name.plant.log; exit 1; };; \
	  esac; \
	  if cmp -s $$($(2)_FAULTS)/$$$$name.def $$<; then echo "check_revision: $$$$name planted nothing"; exit 1; fi; \
	  if $$(call $(2)_CHECK,$$($(2)_FAULTS)/$$$$name.def,$$($(2)_FAULTS)/$$$$name.log); then \
	    echo "check_revision: $$$$name passed"; exit 1; fi; \
	  expected="$$$$(sed -n 's/^# Fails with: //p' $$$$fault)"; \
	  test -n "$$$$expected" || { echo "check_revision: $$$$name names no message"; exit 1; }; \
	  grep -q "^check_revision: FAIL $$$$expected" $$($(2)_FAULTS)/$$$$name.log \
	    || { grep "^check_revision:" $$($(2)_FAULTS)/$$$$name.log; echo "check_revision: $$$$name failed without \"$$$$expected\""; exit 1; }; \
	  echo "check_revision: $$$$name caught, $$$$(grep -m1 "FAIL $$$$expected" $$($(2)_FAULTS)/$$$$name.log)"; \
	done
	@if $$(call $(2)_CHECK,$$($(2)_FAULTS)/missing.def,$$($(2)_FAULTS)/missing.log); then \
	  echo "check_revision: a missing layout passed"; exit 1; fi
	@echo "check_revision: missing layout caught, $$$$(grep -m1 'FAIL ' $$($(2)_FAULTS)/missing.log)"
endef
