# Aquifer-DCF hand-off views

# Revisions, each with the folder of its final layout and its clk period
HANDOFF_REVISION ?= aquifer_dcf
HANDOFF_DATABASE_aquifer_dcf := $(FLOW_BUILD)
HANDOFF_PERIOD_aquifer_dcf := 8.333
HANDOFF_DATABASE_aquifer_dcf_eco125 := $(BUILD)/eco
HANDOFF_PERIOD_aquifer_dcf_eco125 := 8.0
HANDOFF_DATABASE_aquifer_dcf_compact125 = $(COMPACT125_FINAL)
HANDOFF_PERIOD_aquifer_dcf_compact125 := 8.0

HANDOFF := $(BUILD)/handoff
HANDOFF_MODES := func:$(FUNC_SDC) shift:$(SHIFT_SDC)
HANDOFF_CORNERS := slow:slow_1p08V_125C typical:typ_1p20V_25C fast:fast_1p32V_m40C
HANDOFF_CORNER_NAMES := $(foreach pair,$(HANDOFF_CORNERS),$(lastword $(subst :, ,$(pair))))
HANDOFF_MODE_NAMES := $(foreach pair,$(HANDOFF_MODES),$(firstword $(subst :, ,$(pair))))
HANDOFF_LOAD := flow/handoff_load.tcl
STA_RUN = sta -threads $(THREADS) -no_splash -exit
HANDOFF_TOOL_INPUTS := $(HANDOFF_LOAD) flow/settings.tcl $(TOOL_FILES)

# The model's port slacks must lie within this many ns of the routed netlist's at every corner
HANDOFF_TOLERANCE := 0.05

# The hand-off constraints must give every port at most the block's own slack, and this many ns less at most.
# Taken from the clock port, they lose the credit for the clock path that a port's register shares with the
# reference register, which is the spread of the early and late derates (0.10) times that shared path, and
# the path is at most the insertion delay cap of 2.7 ns.
HANDOFF_BUDGET_TOLERANCE := 0.27

# Listed misses of the model check. The model folds the clock tree into the reset inputs' setup, while
# their set_max_delay with -ignore_clock_latency gives the netlist no credit for it, so the model is
# optimistic there by about the clock latency.
HANDOFF_PORT_MISSES := rst_n presetn

# Views of a revision, with % standing for the revision
HANDOFF_STEM := $(HANDOFF)/%/$(TOP)
HANDOFF_LAYOUT_VIEWS := $(HANDOFF_STEM).lef $(HANDOFF_STEM).v $(HANDOFF_STEM)_physical.v
HANDOFF_CLOSED_LEF := $(HANDOFF)/%/work/$(TOP)_closed.lef
HANDOFF_LATENCY := $(HANDOFF)/%/work/latency.txt
HANDOFF_SDCS := $(foreach mode,$(HANDOFF_MODE_NAMES),$(foreach name,$(HANDOFF_CORNER_NAMES),$(HANDOFF_STEM)_$(mode)_$(name).sdc))
HANDOFF_MODEL_SDCS := $(foreach name,$(HANDOFF_CORNER_NAMES),$(HANDOFF)/%/work/model_$(name).sdc)
HANDOFF_LIBERTIES := $(foreach name,$(HANDOFF_CORNER_NAMES),$(HANDOFF_STEM)_$(name).lib)
HANDOFF_SPEFS := $(foreach name,$(HANDOFF_CORNER_NAMES),$(HANDOFF_STEM)_$(name).spef)
HANDOFF_VIEWS := $(HANDOFF_STEM).gds $(HANDOFF_LAYOUT_VIEWS) $(HANDOFF_LIBERTIES) $(HANDOFF_SPEFS) $(HANDOFF_SDCS)
handoff_database = $(HANDOFF_DATABASE_$(1))
handoff_final_spefs = $(foreach name,$(HANDOFF_CORNER_NAMES),$(HANDOFF_DATABASE_$(1))/final_$(name).spef)

# Stop early on a revision without a layout folder or period
ifneq ($(filter handoff%,$(MAKECMDGOALS)),)
ifeq ($(and $(HANDOFF_DATABASE_$(HANDOFF_REVISION)),$(HANDOFF_PERIOD_$(HANDOFF_REVISION))),)
$(error handoff: revision $(HANDOFF_REVISION) has no HANDOFF_DATABASE_$(HANDOFF_REVISION) or HANDOFF_PERIOD_$(HANDOFF_REVISION))
endif
ifeq ($(wildcard $(HANDOFF_DATABASE_$(HANDOFF_REVISION))/final.odb),)
$(info handoff: $(HANDOFF_DATABASE_$(HANDOFF_REVISION))/final.odb does not exist yet, build the revision's layout first)
endif
endif

.PHONY: handoff handoff-check handoff-check-faults
.NOTINTERMEDIATE: $(HANDOFF)/%/work/revision $(HANDOFF_CLOSED_LEF) $(HANDOFF_LATENCY) $(HANDOFF_MODEL_SDCS)

# Build every view of the revision and print the clock latency that its port budgets assume
handoff: $(subst %,$(HANDOFF_REVISION),$(HANDOFF_VIEWS))
	@echo "handoff: $(HANDOFF_REVISION) views in $(HANDOFF)/$(HANDOFF_REVISION):"
	@cd $(HANDOFF)/$(HANDOFF_REVISION) && ls -1 $(notdir $(subst %,$(HANDOFF_REVISION),$(HANDOFF_VIEWS))) | sed 's/^/handoff:   /'
	@awk '{ printf "handoff: %s port budgets in %s at %s assume a %s latency of %.3f ns\n", "$(HANDOFF_REVISION)", $$1, $$2, $$3, $$4 }' \
	  $(subst %,$(HANDOFF_REVISION),$(HANDOFF_LATENCY))

# Record the revision's layout folder and period, and write the record again only when they change
handoff_record = $(HANDOFF_DATABASE_$(1)) $(HANDOFF_PERIOD_$(1))
handoff_record_changed = $(if $(subst $(file <$(2)),,$(call handoff_record,$(1)))$(subst $(call handoff_record,$(1)),,$(file <$(2))),FORCE)
$(HANDOFF)/%/work/revision: $$(call handoff_record_changed,$$*,$$@)
	@test -n "$(HANDOFF_DATABASE_$*)" -a -n "$(HANDOFF_PERIOD_$*)" \
	  || { echo "handoff: revision $* has no HANDOFF_DATABASE_$* or HANDOFF_PERIOD_$*"; exit 1; }
	@mkdir -p $(@D)
	@echo "$(call handoff_record,$*)" > $@
	@echo "handoff: $* from $(HANDOFF_DATABASE_$*) at a clk period of $(HANDOFF_PERIOD_$*) ns"

# Abstract and netlists, from the router's database, and the abstract closed over its pins as in release 1.0
$(HANDOFF_LAYOUT_VIEWS) $(HANDOFF_CLOSED_LEF): $(HANDOFF)/%/work/revision $$(call handoff_database,$$*)/final.odb flow/handoff_views.tcl flow/settings.tcl $(TOOL_FILES)
	@echo "handoff: $* abstract and netlists from $(HANDOFF_DATABASE_$*)/final.odb"
	@HANDOFF_DATABASE=$(HANDOFF_DATABASE_$*)/final.odb HANDOFF_LEF=$(HANDOFF)/$*/$(TOP).lef HANDOFF_CLOSED_LEF=$(HANDOFF)/$*/work/$(TOP)_closed.lef \
	  HANDOFF_NETLIST=$(HANDOFF)/$*/$(TOP).v HANDOFF_PHYSICAL_NETLIST=$(HANDOFF)/$*/$(TOP)_physical.v \
	  /usr/bin/time -f "handoff: abstract and netlists took %e s" $(PNR) flow/handoff_views.tcl > $(HANDOFF)/$*/work/views.log 2>&1 \
	  || { tail -20 $(HANDOFF)/$*/work/views.log; echo "handoff: abstract failed, see $(HANDOFF)/$*/work/views.log"; \
	       rm -f $(subst %,$*,$(HANDOFF_LAYOUT_VIEWS) $(HANDOFF_CLOSED_LEF)); exit 1; }
	@grep "^handoff: " $(HANDOFF)/$*/work/views.log

# Mean clock arrival at the registers in each mode and corner, which the port budgets count from
$(HANDOFF_LATENCY): $(HANDOFF)/%/work/revision $$(call handoff_database,$$*)/final.odb $$(call handoff_final_spefs,$$*) \
		flow/handoff_latency.tcl $(HANDOFF_TOOL_INPUTS) $(FUNC_SDC) $(SHIFT_SDC)
	@rm -f $@.new $(@D)/latency.log
	@for corner in $(HANDOFF_CORNERS); do \
	  for mode in $(HANDOFF_MODES); do \
	    HANDOFF_CORNER=$${corner%%:*} HANDOFF_DATABASE=$(HANDOFF_DATABASE_$*)/final.odb \
	      HANDOFF_SPEF=$(HANDOFF_DATABASE_$*)/final_$${corner#*:}.spef HANDOFF_PERIOD=$(HANDOFF_PERIOD_$*) \
	      HANDOFF_MODE_SDC=$${mode#*:} HANDOFF_LATENCY=$@.new $(PNR) flow/handoff_latency.tcl >> $(@D)/latency.log 2>&1 \
	    || { tail -20 $(@D)/latency.log; echo "handoff: latency of $${mode%%:*} at $${corner#*:} failed, see $(@D)/latency.log"; exit 1; }; \
	  done; \
	done
	@mv $@.new $@
	@grep "^handoff: " $(@D)/latency.log

# Constraints of each mode and corner with plain port delays, and the functional ones without input drive
# for the timing models
$(HANDOFF_SDCS) $(HANDOFF_MODEL_SDCS): $(HANDOFF_LATENCY) scripts/handoff_sdc.tcl $(FUNC_SDC) $(SHIFT_SDC)
	@for name in $(HANDOFF_CORNER_NAMES); do \
	  for mode in $(HANDOFF_MODES); do \
	    tclsh scripts/handoff_sdc.tcl $${mode#*:} $< $$name $(HANDOFF_PERIOD_$*) $(HANDOFF)/$*/$(TOP)_$${mode%%:*}_$$name.sdc || exit 1; \
	  done; \
	  tclsh scripts/handoff_sdc.tcl $(FUNC_SDC) $< $$name $(HANDOFF_PERIOD_$*) $(HANDOFF)/$*/work/model_$$name.sdc -no_driving_cell || exit 1; \
	done

# Timing models, each written in a run of its own with one corner loaded, so that no model takes
# another corner's delays
$(HANDOFF_LIBERTIES): $(HANDOFF_MODEL_SDCS) $$(call handoff_database,$$*)/final.odb $$(call handoff_final_spefs,$$*) \
		flow/handoff_model.tcl $(HANDOFF_TOOL_INPUTS)
	@for corner in $(HANDOFF_CORNERS); do \
	  name=$${corner#*:}; \
	  HANDOFF_CORNER=$${corner%%:*} HANDOFF_DATABASE=$(HANDOFF_DATABASE_$*)/final.odb HANDOFF_SPEF=$(HANDOFF_DATABASE_$*)/final_$$name.spef \
	    HANDOFF_MODEL_SDC=$(HANDOFF)/$*/work/model_$$name.sdc HANDOFF_LIBRARY=$*_$$name HANDOFF_OUTPUT=$(HANDOFF)/$*/$(TOP)_$$name.lib TOP=$(TOP) \
	    /usr/bin/time -f "handoff: timing model at $$name took %e s" $(PNR) flow/handoff_model.tcl > $(HANDOFF)/$*/work/model_$$name.log 2>&1 \
	  || { tail -20 $(HANDOFF)/$*/work/model_$$name.log; echo "handoff: timing model at $$name failed"; rm -f $(subst %,$*,$(HANDOFF_LIBERTIES)); exit 1; }; \
	  grep "^handoff: \|^worst slack" $(HANDOFF)/$*/work/model_$$name.log; \
	done

# GDS and parasitics as the flow wrote them; the finish stage writes the parasitics with its database. A GDS
# older than its database stops the copy, since a stage rerun without the GDS step leaves it behind.
$(foreach name,$(HANDOFF_CORNER_NAMES),$(FLOW_BUILD)/final_$(name).spef): $(FLOW_BUILD)/final.odb
$(HANDOFF_STEM).gds: $(HANDOFF)/%/work/revision $$(call handoff_database,$$*)/final.gds $$(call handoff_database,$$*)/final.odb
	@test ! $(HANDOFF_DATABASE_$*)/final.gds -ot $(HANDOFF_DATABASE_$*)/final.odb \
	  || { echo "handoff: FAIL $(HANDOFF_DATABASE_$*)/final.gds is older than the final.odb beside it, so it holds an earlier layout"; exit 1; }
	@cp $(HANDOFF_DATABASE_$*)/final.gds $@
	@echo "handoff: GDS $@"
$(HANDOFF_SPEFS): $(HANDOFF)/%/work/revision $$(call handoff_final_spefs,$$*)
	@for name in $(HANDOFF_CORNER_NAMES); do \
	  cp $(HANDOFF_DATABASE_$*)/final_$$name.spef $(HANDOFF)/$*/$(TOP)_$$name.spef || exit 1; \
	  echo "handoff: parasitics $(HANDOFF)/$*/$(TOP)_$$name.spef"; \
	done

# Port figures of the routed netlist with its parasitics and the functional constraints, at each corner
HANDOFF_NETLIST_TABLES := $(foreach name,$(HANDOFF_CORNER_NAMES),$(HANDOFF)/%/check/netlist_$(name).txt)
HANDOFF_PORTS = HANDOFF_LOAD=$(HANDOFF_LOAD) HANDOFF_CORNER=$(1) HANDOFF_TOP=$(TOP) HANDOFF_SDC=$(2) HANDOFF_TABLE=$(3) $(4) \
	$(STA_RUN) scripts/handoff_ports.tcl > $(5) 2>&1
$(HANDOFF_NETLIST_TABLES): $(HANDOFF_STEM)_physical.v $(HANDOFF_SPEFS) $(HANDOFF_SDCS) scripts/handoff_ports.tcl $(HANDOFF_TOOL_INPUTS)
	@mkdir -p $(HANDOFF)/$*/check
	@for corner in $(HANDOFF_CORNERS); do \
	  name=$${corner#*:}; table=$(HANDOFF)/$*/check/netlist_$$name.txt; \
	  $(call HANDOFF_PORTS,$${corner%%:*},$(HANDOFF)/$*/$(TOP)_func_$$name.sdc,$$table,HANDOFF_NETLIST=$(HANDOFF)/$*/$(TOP)_physical.v HANDOFF_SPEF=$(HANDOFF)/$*/$(TOP)_$$name.spef,$(HANDOFF)/$*/check/netlist_$$name.log) \
	  || { tail -20 $(HANDOFF)/$*/check/netlist_$$name.log; rm -f $$table; exit 1; }; \
	  grep "^handoff_ports: " $(HANDOFF)/$*/check/netlist_$$name.log; \
	done

# Own check of the views: the abstract against the database, the constraints standing alone and against the
# block's own budgets, and each model in a wrapper against the routed netlist at its corner
HANDOFF_LEF_CHECK = HANDOFF_SETTINGS=flow/settings.tcl HANDOFF_DATABASE=$(1) HANDOFF_LEF=$(2) TOP=$(TOP) $(PNR) scripts/handoff_check_lef.tcl > $(3) 2>&1
HANDOFF_BUDGETS = HANDOFF_LOAD=$(HANDOFF_LOAD) HANDOFF_CORNER=$(1) HANDOFF_DATABASE=$(HANDOFF_DATABASE_$(HANDOFF_REVISION))/final.odb \
	HANDOFF_SPEF=$(2) HANDOFF_SDC=$(3) HANDOFF_MODE_SDC=$(4) HANDOFF_PERIOD=$(HANDOFF_PERIOD_$(HANDOFF_REVISION)) \
	HANDOFF_TOLERANCE=$(HANDOFF_BUDGET_TOLERANCE) $(PNR) scripts/handoff_budgets.tcl > $(5) 2>&1
HANDOFF_COMPARE = tclsh scripts/handoff_compare.tcl $(1) $(2) $(3) $(HANDOFF_TOLERANCE) "$(HANDOFF_PORT_MISSES)"
handoff-check: $(subst %,$(HANDOFF_REVISION),$(HANDOFF_VIEWS) $(HANDOFF_NETLIST_TABLES)) scripts/handoff_check_lef.tcl scripts/handoff_check_sdc.tcl \
		scripts/handoff_budgets.tcl scripts/handoff_compare.tcl
	@views=$(HANDOFF)/$(HANDOFF_REVISION); failed=0; \
	  $(call HANDOFF_LEF_CHECK,$(HANDOFF_DATABASE_$(HANDOFF_REVISION))/final.odb,$$views/$(TOP).lef,$$views/check/lef.log) || failed=1; \
	  grep "^handoff_lef: " $$views/check/lef.log || { tail -5 $$views/check/lef.log; failed=1; }; \
	  tclsh scripts/handoff_check_sdc.tcl $(subst %,$(HANDOFF_REVISION),$(HANDOFF_SDCS)) || failed=1; \
	  for corner in $(HANDOFF_CORNERS); do \
	    for mode in $(HANDOFF_MODES); do \
	      name=$${corner#*:}; log=$$views/check/budgets_$${mode%%:*}_$$name.log; \
	      $(call HANDOFF_BUDGETS,$${corner%%:*},$$views/$(TOP)_$$name.spef,$$views/$(TOP)_$${mode%%:*}_$$name.sdc,$${mode#*:},$$log) || failed=1; \
	      grep "^handoff_budgets: " $$log || { tail -5 $$log; failed=1; }; \
	    done; \
	  done; \
	  for corner in $(HANDOFF_CORNERS); do \
	    name=$${corner#*:}; \
	    $(call HANDOFF_PORTS,$${corner%%:*},$$views/$(TOP)_func_$$name.sdc,$$views/check/model_$$name.txt,HANDOFF_LIBERTY=$$views/$(TOP)_$$name.lib,$$views/check/model_$$name.log) \
	    || { tail -5 $$views/check/model_$$name.log; failed=1; }; \
	    $(call HANDOFF_COMPARE,$$views/check/netlist_$$name.txt,$$views/check/model_$$name.txt,$$name) || failed=1; \
	  done; \
	  if [ $$failed -eq 0 ]; then echo "handoff_check: PASS $(HANDOFF_REVISION)"; else echo "handoff_check: FAIL $(HANDOFF_REVISION)"; exit 1; fi

# Plant each bad view of tests/cases in turn, and see the check fail on it. The obstruction over the west
# pins runs the height of the released outline, so the derivative plants one of its own height, and the
# derivative's pins that leave their layer through a via at once get a fault of their own.
HANDOFF_FAULTS = $(HANDOFF)/$(HANDOFF_REVISION)/faults
HANDOFF_LEF_FAULTS_RELEASED := $(sort $(filter-out tests/cases/handoff_lef_compact125_%,$(wildcard tests/cases/handoff_lef_*.sed)))
HANDOFF_LEF_FAULTS_aquifer_dcf_compact125 := $(sort $(filter-out tests/cases/handoff_lef_obstruction_over_pins.sed,$(HANDOFF_LEF_FAULTS_RELEASED)) \
	$(wildcard tests/cases/handoff_lef_compact125_*.sed))
HANDOFF_LEF_FAULTS = $(or $(HANDOFF_LEF_FAULTS_$(HANDOFF_REVISION)),$(HANDOFF_LEF_FAULTS_RELEASED))
HANDOFF_SLOW = $(firstword $(HANDOFF_CORNER_NAMES))
HANDOFF_FAST = $(lastword $(HANDOFF_CORNER_NAMES))
handoff-check-faults: $(subst %,$(HANDOFF_REVISION),$(HANDOFF_VIEWS) $(HANDOFF_NETLIST_TABLES)) scripts/handoff_check_lef.tcl scripts/handoff_check_sdc.tcl \
		scripts/handoff_budgets.tcl scripts/handoff_compare.tcl
	@views=$(HANDOFF)/$(HANDOFF_REVISION); faults=$(HANDOFF_FAULTS); mkdir -p $$faults; \
	  for fault in $(HANDOFF_LEF_FAULTS); do \
	    name=$$(basename $$fault .sed); \
	    sed -f $$fault $$views/$(TOP).lef > $$faults/$$name.lef; \
	    if cmp -s $$faults/$$name.lef $$views/$(TOP).lef; then echo "handoff_check: $$name planted nothing"; exit 1; fi; \
	    if $(call HANDOFF_LEF_CHECK,$(HANDOFF_DATABASE_$(HANDOFF_REVISION))/final.odb,$$faults/$$name.lef,$$faults/$$name.log); then \
	      echo "handoff_check: $$name passed"; exit 1; fi; \
	    echo "handoff_check: $$name caught, $$(grep -m1 'FAIL ' $$faults/$$name.log)"; \
	  done; \
	  for fault in tests/cases/handoff_sdc_*.sed; do \
	    name=$$(basename $$fault .sed); \
	    sed -f $$fault $$views/$(TOP)_func_$(HANDOFF_FAST).sdc > $$faults/$$name.sdc; \
	    if cmp -s $$faults/$$name.sdc $$views/$(TOP)_func_$(HANDOFF_FAST).sdc; then echo "handoff_check: $$name planted nothing"; exit 1; fi; \
	    if tclsh scripts/handoff_check_sdc.tcl $$faults/$$name.sdc > $$faults/$$name.log 2>&1; then \
	      echo "handoff_check: $$name passed"; exit 1; fi; \
	    echo "handoff_check: $$name caught, $$(grep -m1 'FAIL ' $$faults/$$name.log)"; \
	  done; \
	  for fault in tests/cases/handoff_budget_*.sed; do \
	    name=$$(basename $$fault .sed); \
	    sed -f $$fault $$views/$(TOP)_func_$(HANDOFF_SLOW).sdc > $$faults/$$name.sdc; \
	    if cmp -s $$faults/$$name.sdc $$views/$(TOP)_func_$(HANDOFF_SLOW).sdc; then echo "handoff_check: $$name planted nothing"; exit 1; fi; \
	    if $(call HANDOFF_BUDGETS,slow,$$views/$(TOP)_$(HANDOFF_SLOW).spef,$$faults/$$name.sdc,$(FUNC_SDC),$$faults/$$name.log); then \
	      echo "handoff_check: $$name passed"; exit 1; fi; \
	    echo "handoff_check: $$name caught, $$(grep -m1 'FAIL ' $$faults/$$name.log)"; \
	  done; \
	  for fault in tests/cases/handoff_model_*.sed; do \
	    name=$$(basename $$fault .sed); \
	    sed -f $$fault $$views/$(TOP)_$(HANDOFF_SLOW).lib > $$faults/$$name.lib; \
	    if cmp -s $$faults/$$name.lib $$views/$(TOP)_$(HANDOFF_SLOW).lib; then echo "handoff_check: $$name planted nothing"; exit 1; fi; \
	    $(call HANDOFF_PORTS,fast,$$views/$(TOP)_func_$(HANDOFF_FAST).sdc,$$faults/$$name.txt,HANDOFF_LIBERTY=$$faults/$$name.lib,$$faults/$$name.log) \
	      || { tail -5 $$faults/$$name.log; echo "handoff_check: $$name was not timed"; exit 1; }; \
	    if $(call HANDOFF_COMPARE,$$views/check/netlist_$(HANDOFF_FAST).txt,$$faults/$$name.txt,$(HANDOFF_FAST)) > $$faults/$$name.compare.log 2>&1; then \
	      cat $$faults/$$name.compare.log; echo "handoff_check: $$name passed"; exit 1; fi; \
	    echo "handoff_check: $$name caught, $$(grep -m1 'clock to output' $$faults/$$name.compare.log)"; \
	    echo "handoff_check: $$name caught, $$(grep -m1 'FAIL ' $$faults/$$name.compare.log)"; \
	    echo "handoff_check: $$name caught, $$(grep 'FAIL .*ports outside' $$faults/$$name.compare.log)"; \
	  done; \
	  if $(call HANDOFF_COMPARE,$$views/check/netlist_$(HANDOFF_FAST).txt,$$faults/missing.txt,$(HANDOFF_FAST)) > $$faults/missing.log 2>&1; then \
	    echo "handoff_check: a missing model table passed"; exit 1; fi; \
	  echo "handoff_check: missing model caught, $$(grep -m1 'FAIL' $$faults/missing.log)"; \
	  if $(call HANDOFF_LEF_CHECK,$(HANDOFF_DATABASE_$(HANDOFF_REVISION))/final.odb,$$faults/missing.lef,$$faults/missing_lef.log); then \
	    echo "handoff_check: a missing abstract passed"; exit 1; fi; \
	  echo "handoff_check: missing abstract caught, $$(grep -m1 'FAIL' $$faults/missing_lef.log)"

# Every view of every revision, each checked, and the ECO rounds' scripts and counts beside the views of the
# 125 MHz revision. A revision that fails leaves the others to go on, and fails the target at the end.
HANDOFF_REVISIONS := aquifer_dcf aquifer_dcf_eco125 aquifer_dcf_compact125
.PHONY: handoff-all
handoff-all:
	@failed=""; \
	  for revision in $(HANDOFF_REVISIONS); do \
	    $(MAKE) --no-print-directory handoff handoff-check HANDOFF_REVISION=$$revision || failed="$$failed $$revision"; \
	  done; \
	  $(MAKE) --no-print-directory eco-handoff || failed="$$failed ECO"; \
	  test -z "$$failed" || { echo "handoff: FAIL the views of$$failed"; exit 1; }

# The planted bad views of every revision
.PHONY: handoff-check-faults-all
handoff-check-faults-all:
	@failed=""; \
	  for revision in $(HANDOFF_REVISIONS); do \
	    $(MAKE) --no-print-directory handoff-check-faults HANDOFF_REVISION=$$revision || failed="$$failed $$revision"; \
	  done; \
	  test -z "$$failed" || { echo "handoff_check: FAIL the planted faults of$$failed"; exit 1; }
