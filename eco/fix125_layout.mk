# Fixed 125 MHz revision: functional ECO and timing round on the routed 125 MHz layout

# Layouts of release 1.0: the 125 MHz revision's, which the patch starts from, and the 120 MHz one, whose
# extraction rules the rounds use and against which all ECO work is counted
FIX125_START ?= $(ECO_BUILD)
FIX125_FIRST ?= $(FLOW_BUILD)
FIX125_LAYOUT := $(FIX125_BUILD)/layout
FIX125_SUMS := $(FIX125_LAYOUT)/sums
FIX125_REPORTS := $(FIX125_LAYOUT)/reports
FIX125_STAGES := patch round1
FIX125_LAST := $(lastword $(FIX125_STAGES))
FIX125_FINAL_DEF := $(FIX125_LAYOUT)/final.def
FIX125_FINAL_GDS := $(FIX125_LAYOUT)/final.gds
FIX125_TOUCHED_LIMIT := 1.0
FIX125_SIGNOFF_CONFIG := signoff/aquifer_dcf_fix125.toml

# Synthesis of the patched copy, in the order of the design's file list
FIX125_SYNTH := $(FIX125_BUILD)/synth
FIX125_NETLIST := $(FIX125_SYNTH)/$(TOP).v
FIX125_SYNTH_RTL = $(patsubst rtl/%,$(FIX125_BUILD)/rtl/%,$(RTL_FILES))

.PHONY: fix125 fix125-synth fix125-stages fix125-equiv-release fix125-equiv-release-fault fix125-touched-fault fix125-signoff
fix125: $(FIX125_NETLIST) $(FIX125_FINAL_GDS) $(foreach stage,$(FIX125_STAGES),$(FIX125_LAYOUT)/$(stage).proved)
fix125-synth: $(FIX125_NETLIST)
fix125-stages: $(foreach stage,$(FIX125_STAGES),$(FIX125_LAYOUT)/$(stage).odb)

# Stage inputs: a stage reruns only when the sum of these contents changes
FIX125_COMMON := eco/common.tcl eco/fix125_common.tcl eco/settings.tcl flow/load_corners.tcl flow/checks.tcl flow/settings.tcl \
	$(FUNC_SDC) $(SHIFT_SDC) $(TOOL_FILES) $(ECO_REPAIR_HOOK) \
	$(FIX125_FIRST)/final_slow.rules $(FIX125_FIRST)/final_typical.rules $(FIX125_FIRST)/final_fast.rules
INPUTS_fix125_synth = $(FIX125_SYNTH_RTL) $(FUNC_SDC) $(TOOL_FILES)
FIX125_INPUT_patch := $(FIX125_START)/final.odb
FIX125_SCRIPT_patch := eco/fix125_patch.tcl
FIX125_INPUT_round1 := $(FIX125_LAYOUT)/patch.odb
FIX125_SCRIPT_round1 := eco/fix125_round1.tcl
$(foreach stage,$(FIX125_STAGES),$(eval INPUTS_fix125_$(stage) := $(FIX125_INPUT_$(stage)) \
	$(foreach corner,$(ECO_CORNERS),$(basename $(FIX125_INPUT_$(stage)))_$(corner).spef) $(FIX125_SCRIPT_$(stage)) $(FIX125_COMMON)))

$(FIX125_RTL): $(FIX125_COPY) ;
$(foreach corner,$(ECO_CORNERS),$(FIX125_START)/final_$(corner).spef) $(FIX125_START)/final.def: $(FIX125_START)/final.odb ;
$(foreach corner,slow typical fast,$(FIX125_FIRST)/final_$(corner).rules): $(FIX125_FIRST)/final.odb ;
$(foreach corner,$(ECO_CORNERS),$(FIX125_LAYOUT)/patch_$(corner).spef) $(FIX125_LAYOUT)/patch.def: $(FIX125_LAYOUT)/patch.odb ;

.PRECIOUS: $(FIX125_SUMS)/%.sum $(FIX125_LAYOUT)/%.odb
$(FIX125_SUMS)/%.sum: $$(INPUTS_fix125_$$*) FORCE
	@mkdir -p $(@D)
	@{ for file in $(INPUTS_fix125_$*); do sha256sum < $$file; done; echo $(INPUTS_fix125_$*); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "fix125: $* inputs changed"; fi

# Synthesize the patched copy, which the sign-off configuration compares the layout's netlist with
$(FIX125_NETLIST): $(FIX125_SUMS)/synth.sum
	@mkdir -p $(FIX125_SYNTH)
	@echo "fix125: synthesis of $(words $(FIX125_SYNTH_RTL)) patched files started"
	@/usr/bin/time -f "fix125: synthesis took %e s, %M KB" $(SYNTH) $(FIX125_SYNTH) $(TOP) $(FUNC_SDC) $(FIX125_SYNTH_RTL) > $(FIX125_SYNTH)/synth.log 2>&1 \
	  || { tail -30 $(FIX125_SYNTH)/synth.log; echo "fix125: synthesis failed, see $(FIX125_SYNTH)/synth.log"; rm -f $@; exit 1; }
	@grep -h "$(SYNTH_SUMMARY)\|fix125: synthesis took" $(FIX125_SYNTH)/synth.log || true

# Run a stage on the previous database, and count what it touched since the 125 MHz layout and since the
# 120 MHz one; stop when either count passes its limit
$(FIX125_LAYOUT)/%.odb: $(FIX125_SUMS)/%.sum
	@mkdir -p $(FIX125_REPORTS)
	@echo "fix125: $* started"
	@FLOW_REPORTS=$(FIX125_REPORTS) STAGE_INPUT=$(FIX125_INPUT_$*) STAGE_SPEF_STEM=$(basename $(FIX125_INPUT_$*)) STAGE_OUTPUT=$@ \
	  ECO_RULES_STEM=$(FIX125_FIRST)/final NETLIST=$(NETLIST) TOP=$(TOP) SDC_FILE=$(FUNC_SDC) SHIFT_SDC_FILE=$(SHIFT_SDC) \
	  /usr/bin/time -f "fix125: $* took %e s, %M KB" $(PNR) $(FIX125_SCRIPT_$*) > $(FIX125_LAYOUT)/$*.log 2>&1 \
	  || { tail -30 $(FIX125_LAYOUT)/$*.log; echo "fix125: $* failed, see $(FIX125_LAYOUT)/$*.log"; rm -f $@; exit 1; }
	@grep -h "^fix125: \|^eco: \|^check: \|^timing: " $(FIX125_LAYOUT)/$*.log || true
	@grep "Number of violations" $(FIX125_LAYOUT)/$*.log | tail -1 | sed 's/.*Number/fix125: $* router: number/'
	@python3 eco/touched.py $(FIX125_START)/final.def $(FIX125_LAYOUT)/$*.def $(FIX125_TOUCHED_LIMIT) \
	  $(FIX125_FIRST)/final.def $(ECO_TOUCHED_LIMIT) > $(FIX125_LAYOUT)/$*_touched.txt; \
	  status=$$?; cat $(FIX125_LAYOUT)/$*_touched.txt; test $$status -eq 0 || { rm -f $@; exit 1; }

# Prove each stage's netlist equal to the patched RTL
FIX125_REFERENCE := $(FIX125_BUILD)/equiv/reference/ref.v
$(FIX125_REFERENCE): $(FIX125_SYNTH_RTL) tools/equiv.mk
	$(call equiv_reference,$@,$(FIX125_SYNTH_RTL))

$(FIX125_LAYOUT)/%.proved: $(FIX125_LAYOUT)/%.odb $(FIX125_REFERENCE)
	$(call equiv_run,fix125_$*,$(FIX125_LAYOUT)/$*.v,$(FIX125_REFERENCE))
	@touch $@

# The last stage is the revision's layout
$(FIX125_LAYOUT)/final.odb: $(FIX125_LAYOUT)/$(FIX125_LAST).odb
	@cp $< $@
	@cp $(FIX125_LAYOUT)/$(FIX125_LAST).def $(FIX125_FINAL_DEF)
	@cp $(FIX125_LAYOUT)/$(FIX125_LAST).v $(FIX125_LAYOUT)/final.v
	@for corner in $(ECO_CORNERS); do cp $(FIX125_LAYOUT)/$(FIX125_LAST)_$$corner.spef $(FIX125_LAYOUT)/final_$$corner.spef; done
	@cp $(FIX125_LAYOUT)/$(FIX125_LAST)_touched.txt $(FIX125_LAYOUT)/final_touched.txt
	@echo "fix125: final layout is $(FIX125_LAST)"
$(FIX125_FINAL_DEF) $(FIX125_LAYOUT)/final.v: $(FIX125_LAYOUT)/final.odb

$(FIX125_FINAL_GDS): $(FIX125_LAYOUT)/final.odb $(FIX125_FINAL_DEF) flow/gds.tcl flow/merge_gds.py flow/settings.tcl
	@echo "fix125: gds started"
	@STAGE_INPUT=$(FIX125_FINAL_DEF) STAGE_OUTPUT=$@ TOP=$(TOP) /usr/bin/time -f "fix125: gds took %e s, %M KB" tclsh flow/gds.tcl > $(FIX125_LAYOUT)/gds.log 2>&1 \
	  || { tail -20 $(FIX125_LAYOUT)/gds.log; echo "fix125: gds failed, see $(FIX125_LAYOUT)/gds.log"; rm -f $@; exit 1; }
	@grep -h "^merge_gds: wrote\|^fix125: " $(FIX125_LAYOUT)/gds.log

# Must not pass: the final netlist against the RTL of release 1.0. The fix shows at the ports only after a cut,
# a stored piece and a filled window, deeper than the checker's search reaches in its budget, so the proof
# may end with no answer instead of a disproof. The registers that differ are then decided against the
# 125 MHz netlist of release 1.0, which its own round proved equal to that RTL, paired by name and every point
# decided, and exactly the expiry scanner's tag port registers may differ.
FIX125_RELEASE_TRACE := $(FIX125_LAYOUT)/release_trace.txt
FIX125_RELEASE_POINTS := $(FIX125_LAYOUT)/release_points.txt
FIX125_FIX_POINTS := u_window.u_expiry.write_pending $(foreach bit,0 1 2 3 4 5 6 7 8,u_window.u_expiry.write_slot[$(bit)]) \
	$(foreach bit,0 1 2 3 4 5 6 7 8 9,u_window.u_expiry.write_value[$(bit)])
fix125-equiv-release: $(FIX125_LAYOUT)/final.v $(EQUIV_REFERENCE) $(ECO_BUILD)/$(ECO_LAST).proved
	$(call equiv_differs,fix125_release,$(FIX125_LAYOUT)/final.v,$(EQUIV_REFERENCE),$(FIX125_RELEASE_TRACE))
	@if [ -s $(FIX125_RELEASE_TRACE) ]; then echo "fix125: the disproof shows the difference at $$(tr '\n' ' ' < $(FIX125_RELEASE_TRACE))"; \
	  else echo "fix125: the proof against release 1.0 fails with no trace; the register comparison below decides the difference"; fi
	$(call equiv_points,fix125_release_registers,$(FIX125_START)/final.v,$(FIX125_LAYOUT)/final.v,$(EQUIV_REFERENCE),$(FIX125_RELEASE_POINTS))
	@if ! { $(call fix125_only_fix_points,$(FIX125_RELEASE_POINTS)); }; then \
	  echo "fix125: FAIL the registers that differ from release 1.0 are not those of the fix"; exit 1; fi
	@echo "fix125: PASS the fixed netlist is not proved equal to release 1.0 and differs from it at the $(words $(FIX125_FIX_POINTS)) tag port registers of the fix alone, listed in $(FIX125_RELEASE_POINTS)"

# The must-differ proof on the 125 MHz netlist of release 1.0 itself, which must fail it
.PHONY: fix125-equiv-release-same
fix125-equiv-release-same: $(FIX125_START)/final.v $(EQUIV_REFERENCE)
	$(call equiv_differs,fix125_release_same,$(FIX125_START)/final.v,$(EQUIV_REFERENCE),$(FIX125_FAULTS)/release_same_trace.txt)

# Shell test that a points file lists exactly the tag port registers of the fix, printing the others
fix125_only_fix_points = printf '%s\n' $(foreach point,$(FIX125_FIX_POINTS),'$(point)') | sort > $(1).expected; \
	sort $(1) | diff - $(1).expected | sed -n 's/^</fix125: differs, outside the fix:/p; s/^>/fix125: the same, though the fix changes it:/p' > $(1).unexpected; \
	head -10 $(1).unexpected; test $$(wc -l < $(1).unexpected) -le 10 || echo "fix125: and $$(( $$(wc -l < $(1).unexpected) - 10 )) more in $(1).unexpected"; \
	sort $(1) | cmp -s - $(1).expected

# Must fail: the fixed netlist with its first two-input NAND made a NOR, which differs from release 1.0 at
# more registers than the fix, and the netlist of release 1.0, which is proved equal to its RTL
FIX125_FAULTS := $(FIX125_LAYOUT)/faults
fix125-equiv-release-fault: $(FIX125_LAYOUT)/final.v $(EQUIV_REFERENCE)
	@mkdir -p $(FIX125_FAULTS)
	@sed '0,/^ sg13g2_nand2_1 /s//  sg13g2_nor2_1 /' $(FIX125_LAYOUT)/final.v > $(FIX125_FAULTS)/swapped_gate.v
	@if cmp -s $(FIX125_LAYOUT)/final.v $(FIX125_FAULTS)/swapped_gate.v; then echo "fix125: the fault planted nothing"; exit 1; fi
	$(call equiv_points,fix125_release_fault,$(FIX125_START)/final.v,$(FIX125_FAULTS)/swapped_gate.v,$(EQUIV_REFERENCE),$(FIX125_FAULTS)/swapped_gate_points.txt)
	@if { $(call fix125_only_fix_points,$(FIX125_FAULTS)/swapped_gate_points.txt); }; then \
	  echo "fix125: the swapped gate passed as the fix alone"; exit 1; fi
	@echo "fix125: the swapped gate was caught"
	@if $(MAKE) --no-print-directory fix125-equiv-release-same > $(FIX125_FAULTS)/release_same.log 2>&1; then \
	  cat $(FIX125_FAULTS)/release_same.log; echo "fix125: the netlist of release 1.0 passed as differing from its RTL"; exit 1; fi
	@grep -q "is proved equal to" $(FIX125_FAULTS)/release_same.log \
	  || { tail -5 $(FIX125_FAULTS)/release_same.log; echo "fix125: the netlist of release 1.0 failed for another reason"; exit 1; }
	@echo "fix125: the netlist of release 1.0 was caught, $$(grep -m1 'is proved equal to' $(FIX125_FAULTS)/release_same.log)"

# Must fail: a layout within the 1% of the 125 MHz revision but over the 4% of the first layout
fix125-touched-fault:
	@if python3 eco/touched.py tests/cases/eco_touched_over.def tests/cases/eco_touched_over.def $(FIX125_TOUCHED_LIMIT) \
	    tests/cases/eco_touched_base.def $(ECO_TOUCHED_LIMIT); then \
	  echo "fix125: the layout over the limit of all ECO work passed"; exit 1; fi
	@echo "fix125: the layout over the limit of all ECO work was caught"

# Whole sign-off of the revision, then its own checks, the new cases on release 1.0 and the proofs against
# release 1.0
fix125-signoff: fix125
	@status=0; \
	  signoff run $(FIX125_SIGNOFF_CONFIG) --out $(BUILD)/signoff/fix125 || status=1; \
	  scripts/ci_steps.sh $(FIX125_SIGNOFF_STEPS) || status=1; \
	  exit $$status

# Own checks of the revision, as for the 125 MHz one: clock insertion and skew on its extracted wires at
# every corner, floorplan and scan rules on its routed layout and on a copy with a cut chain, scan shift
# through its netlist, and the four-state check
.PHONY: check-clock-tree-fix125 scan-check-fix125 check-floorplan-fix125 check-floorplan-fix125-fault xcheck-fix125 fix125-signoff-own fix125-handoff
FIX125_OWN_CHECKS ?= check-floorplan-fix125 check-floorplan-fix125-fault check-clock-tree-fix125 scan-check-fix125 xcheck-fix125
# and after them in the revision's sign-off: every bench run on the patched RTL with the slot check, which
# the sign-off bench cannot hold, the new cases on release 1.0, the proof against release 1.0 with its
# differing registers, and the planted faults of that proof and of the touched-cell count
FIX125_SIGNOFF_STEPS = $(FIX125_OWN_CHECKS) fix125-bench-runs fix125-shows-fault fix125-equiv-release fix125-equiv-release-fault fix125-touched-fault
check-clock-tree-fix125: $(FIX125_FINAL_DEF)
	@failed=0; for pair in $(CLOCK_CORNERS); do \
	  corner=$${pair%%:*}; spef=$(FIX125_LAYOUT)/final_$${pair#*:}.spef; \
	  $(call CLOCK_CHECK,$(FIX125_FINAL_DEF),$$spef,$$corner,$(FIX125_LAYOUT)/clock_check_$$corner.log) || failed=1; \
	  grep "^clock_check:" $(FIX125_LAYOUT)/clock_check_$$corner.log || tail -5 $(FIX125_LAYOUT)/clock_check_$$corner.log; \
	  grep -q "^clock_check: PASS $$corner" $(FIX125_LAYOUT)/clock_check_$$corner.log || failed=1; \
	done; \
	if [ $$failed -eq 0 ]; then echo "clock_check: PASS every corner"; else echo "clock_check: FAIL"; exit 1; fi

scan-check-fix125: tb/checks/scan_tb.v scripts/scan_chains.tcl $(FIX125_LAYOUT)/final.odb
	$(call scan_run,fix125,$(FIX125_LAYOUT)/final.v)

check-floorplan-fix125: $(FIX125_FINAL_DEF)
	@$(call FLOORPLAN_CHECK_RUN,$(FIX125_FINAL_DEF),$(FIX125_LAYOUT)/check_floorplan.log,routed)

# Must fail: the revision's routed layout with one scan data pin cut off its chain
check-floorplan-fix125-fault: $(FIX125_FINAL_DEF)
	@mkdir -p $(FIX125_FAULTS)
	@sed -f tests/cases/floorplan_cut_chain.sed $(FIX125_FINAL_DEF) > $(FIX125_FAULTS)/floorplan_cut_chain.def
	@if cmp -s $(FIX125_FAULTS)/floorplan_cut_chain.def $(FIX125_FINAL_DEF); then echo "check_floorplan: the fault planted nothing"; exit 1; fi
	@if CHECK_LAYOUT=routed $(call FLOORPLAN_CHECK,flow/settings.tcl,$(FIX125_FAULTS)/floorplan_cut_chain.def,$(FIX125_FAULTS)/floorplan_cut_chain.log); then \
	  echo "check_floorplan: the routed layout with a cut chain passed"; exit 1; fi
	@grep -q "^check_floorplan: FAIL chain" $(FIX125_FAULTS)/floorplan_cut_chain.log \
	  || { tail -5 $(FIX125_FAULTS)/floorplan_cut_chain.log; echo "check_floorplan: the cut chain failed for another reason"; exit 1; }
	@echo "check_floorplan: routed layout with a cut chain caught, $$(grep -m1 'FAIL chain' $(FIX125_FAULTS)/floorplan_cut_chain.log)"

xcheck-fix125: tb/checks/xcheck_tb.v $(FIX125_LAYOUT)/final.odb
	$(call xcheck_run,fix125,$(FIX125_LAYOUT)/final.v $(CHECKS_KIT),the netlist of the fixed 125 MHz revision)

fix125-signoff-own:
	scripts/ci_steps.sh $(FIX125_SIGNOFF_STEPS)

# The stages' scripts and touched counts, which go with the revision's hand-off views
FIX125_HANDOFF := $(BUILD)/handoff/aquifer_dcf_fix125/eco
fix125-handoff: fix125
	@rm -rf $(FIX125_HANDOFF)
	@mkdir -p $(FIX125_HANDOFF)
	@cp eco/settings.tcl eco/common.tcl eco/fix125_common.tcl $(foreach stage,$(FIX125_STAGES),$(FIX125_SCRIPT_$(stage))) $(ECO_REPAIR_HOOK) \
	  eco/fix125_rtl.patch $(FIX125_HANDOFF)/
	@for stage in $(FIX125_STAGES); do cp $(FIX125_LAYOUT)/$${stage}_touched.txt $(FIX125_HANDOFF)/; done
	@echo "fix125: scripts, RTL patch and touched counts of $(words $(FIX125_STAGES)) stage(s) in $(FIX125_HANDOFF)"
	@cat $(FIX125_HANDOFF)/*_touched.txt

# The new cases on the RTL and netlist of release 1.0, which the RTL no longer is: kept with the ECO's rules
.PHONY: fix125-shows-fault
# Netlist of the routed 125 MHz layout of release 1.0
FIX125_BASE_NETLIST ?= $(BUILD)/eco/final.v
FIX125_FAULT_RECORD := $(FIX125_BUILD)/shows_fault.txt

# Judge a run of a new case on release 1.0: it must fail, with the fault's line, which the record keeps
# arguments: run, log, expected line, what the design is
define fix125_judge
	if [ ! -s $(2) ]; then echo "fix125: FAIL $(1) on $(4) left no log"; exit 1; fi; \
	if [ "$$(grep -v '^- ' $(2) | grep -v '^\s*$$' | tail -n 1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(2); then \
	  echo "fix125: FAIL $(1) passed on $(4)"; exit 1; fi; \
	grep -q "$(3)" $(2) || { tail -n 30 $(2); echo "fix125: FAIL $(1) failed on $(4), but not by the fault"; exit 1; }; \
	{ echo "$(1) on $(4), $(2):"; grep -A 2 '^ERROR' $(2) | head -n 12; echo; } >> $(FIX125_FAULT_RECORD); \
	echo "fix125: $(1) fails on $(4): $$(grep -m 1 "$(3)" $(2))"
endef

# Run a new case through the bench's own runner on an RTL of release 1.0
# arguments: folder, run, design files, bench files, expected line, what the design is
define fix125_rtl_fails
	$(MAKE) --no-print-directory bench-runs BENCH_DIR=$(FIX125_BUILD)/$(1) BENCH_DESIGN="$(3)" \
	  BENCH_SOURCES="$(4)" BENCH_RUNS=$(2) > $(FIX125_BUILD)/$(1).log 2>&1; \
	$(call fix125_judge,$(2),$(FIX125_BUILD)/$(1)/$(2)-1.log,$(5),$(6))
endef

# The new cases on release 1.0: both on its RTL, the port case also on its 125 MHz netlist. The netlist runs
# in the four-state simulator, as the project's other netlist checks do. Verilator leaves the delayed reset
# net of the kit flops' recovery check undriven, so every flop of a netlist would stay in reset.
FIX125_NETLIST_RUN := $(FIX125_BUILD)/base_netlist
fix125-shows-fault: $(FIX125_COPY)
	@test -f $(FIX125_BASE_NETLIST) || { echo "fix125: FAIL no netlist at $(FIX125_BASE_NETLIST) (make eco)"; exit 1; }
	@rm -f $(FIX125_FAULT_RECORD)
	@$(call fix125_rtl_fails,base_rtl,first_piece,$(wildcard rtl/*.v),$(FIX125_TB),ERROR expiry hold: slot,the RTL of release 1.0 with the slot check)
	@$(call fix125_rtl_fails,base_rtl_ports,first_piece_full,$(wildcard rtl/*.v),$(FIX125_PORT_TB),reported WINDOW_FULL,the RTL of release 1.0 at its ports)
	@rm -rf $(FIX125_NETLIST_RUN)
	@mkdir -p $(FIX125_NETLIST_RUN)
	@printf '%s\n' $(FIX125_PORT_TB) $(FIX125_BASE_NETLIST) $(BENCH_KIT) > $(FIX125_NETLIST_RUN)/files.f
	@$(call CHECK_SIM,$(FIX125_NETLIST_RUN)/files.f,$(BENCH_TOP)) +test=first_piece_full +seed=1 +period_ns=$(BENCH_PERIOD_NS) \
	  > $(FIX125_NETLIST_RUN)/first_piece_full-1.log 2>&1; \
	$(call fix125_judge,first_piece_full,$(FIX125_NETLIST_RUN)/first_piece_full-1.log,reported WINDOW_FULL,the 125 MHz netlist of release 1.0)
	@echo "fix125: PASS every new case fails on release 1.0, lines in $(FIX125_FAULT_RECORD)"
