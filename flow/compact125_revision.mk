# Derivative in a smaller outline: REVISION bits from tie cells of their own

.PHONY: compact125-revision compact125-revision-proved compact125-check-revision compact125-check-revision-faults
compact125-revision: $(COMPACT125_NETLIST)
compact125-revision-proved: $(COMPACT125_REVISION)/revision.proved

# Rerun the step only when the sum of its inputs' contents changes
COMPACT125_REVISION_INPUTS = $(COMPACT125_SYNTH_NETLIST) scripts/revision_ties.tcl eco/metal125_settings.tcl flow/settings.tcl $(TOOL_FILES)
$(COMPACT125_REVISION)/inputs.sum: $(COMPACT125_REVISION_INPUTS) FORCE
	@mkdir -p $(@D)
	@{ for file in $(COMPACT125_REVISION_INPUTS); do sha256sum < $$file; done; echo $(COMPACT125_REVISION_INPUTS); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "compact125: revision inputs changed"; fi

# Give each REVISION bit its own tie cell and multiplexer in the synthesized netlist
$(COMPACT125_NETLIST): $(COMPACT125_REVISION)/inputs.sum
	@mkdir -p $(@D)
	@REVISION_NETLIST_IN=$(COMPACT125_SYNTH_NETLIST) REVISION_NETLIST_OUT=$@ TOP=$(TOP) \
	  $(PNR) scripts/revision_ties.tcl > $(COMPACT125_REVISION)/revision.log 2>&1 \
	  || { tail -20 $(COMPACT125_REVISION)/revision.log; echo "compact125: revision step failed, see $(COMPACT125_REVISION)/revision.log"; rm -f $@; exit 1; }
	@grep "^revision: " $(COMPACT125_REVISION)/revision.log

# Prove the netlist equal to the metal-only revision's patched RTL
$(COMPACT125_REVISION)/revision.proved: $(COMPACT125_NETLIST) $(METAL125_REFERENCE)
	$(call equiv_run,compact125_revision,$(COMPACT125_NETLIST),$(METAL125_REFERENCE))
	@touch $@

# Trace each bit of the routed layout to a tie cell of its own; pass only on the PASS line
COMPACT125_CHECK = FLOW_SETTINGS=$(COMPACT125_SETTINGS) REVISION_CHECK_DEF=$(1) $(OPENROAD_RUN) scripts/check_revision.tcl > $(2) 2>&1
compact125-check-revision: $(COMPACT125_FINAL)/final.def
	@$(call COMPACT125_CHECK,$<,$(COMPACT125_FINAL)/check_revision.log); status=$$?; \
	  grep "^check_revision:" $(COMPACT125_FINAL)/check_revision.log; \
	  test $$status -eq 0 && grep -q "^check_revision: PASS" $(COMPACT125_FINAL)/check_revision.log

# Plant each fault of tests/cases in a copy of the layout and see the check fail with the case's message
COMPACT125_FAULTS := $(COMPACT125_FINAL)/revision_faults
compact125-check-revision-faults: $(COMPACT125_FINAL)/final.def
	@mkdir -p $(COMPACT125_FAULTS)
	@for fault in tests/cases/revision_*.sed tests/cases/revision_*.tcl; do \
	  name=$$(basename $${fault%.*}); \
	  case $$fault in \
	    *.sed) sed -f $$fault $< > $(COMPACT125_FAULTS)/$$name.def;; \
	    *.tcl) FLOW_SETTINGS=$(COMPACT125_SETTINGS) FAULT_INPUT=$< FAULT_OUTPUT=$(COMPACT125_FAULTS)/$$name.def \
	      $(OPENROAD_RUN) $$fault > $(COMPACT125_FAULTS)/$$name.plant.log 2>&1 || { tail -5 $(COMPACT125_FAULTS)/$$name.plant.log; exit 1; };; \
	  esac; \
	  if cmp -s $(COMPACT125_FAULTS)/$$name.def $<; then echo "check_revision: $$name planted nothing"; exit 1; fi; \
	  if $(call COMPACT125_CHECK,$(COMPACT125_FAULTS)/$$name.def,$(COMPACT125_FAULTS)/$$name.log); then \
	    echo "check_revision: $$name passed"; exit 1; fi; \
	  expected="$$(sed -n 's/^# Fails with: //p' $$fault)"; \
	  test -n "$$expected" || { echo "check_revision: $$name names no message"; exit 1; }; \
	  grep -q "^check_revision: FAIL $$expected" $(COMPACT125_FAULTS)/$$name.log \
	    || { grep "^check_revision:" $(COMPACT125_FAULTS)/$$name.log; echo "check_revision: $$name failed without \"$$expected\""; exit 1; }; \
	  echo "check_revision: $$name caught, $$(grep -m1 "FAIL $$expected" $(COMPACT125_FAULTS)/$$name.log)"; \
	done
	@if $(call COMPACT125_CHECK,$(COMPACT125_FAULTS)/missing.def,$(COMPACT125_FAULTS)/missing.log); then \
	  echo "check_revision: a missing layout passed"; exit 1; fi
	@echo "check_revision: missing layout caught, $$(grep -m1 'FAIL ' $(COMPACT125_FAULTS)/missing.log)"
