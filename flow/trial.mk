# Aquifer-DCF routing trial of the hand-off abstract

# The 125 MHz revision's views, placed in a small top. The open variant takes the abstract as handed off;
# the closed one takes the abstract closed over its pins, as in release 1.0, and must fail.
TRIAL_REVISION := aquifer_dcf_eco125
TRIAL_TOP := aquifer_dcf_trial
TRIAL := $(BUILD)/trial
TRIAL_VIEWS := $(HANDOFF)/$(TRIAL_REVISION)
TRIAL_LEF_open := $(TRIAL_VIEWS)/$(TOP).lef
TRIAL_LEF_closed := $(TRIAL_VIEWS)/work/$(TOP)_closed.lef
TRIAL_BLOCK_GDS := $(TRIAL_VIEWS)/$(TOP).gds
PYTHON_EXE ?= python3

# Stages of the layout in order, and the checks after them, each with its result line
TRIAL_STAGES := floorplan grid place route
TRIAL_CRITERIA := global routing|detailed routing|router antenna check|connection|obstruction clearance|kit antenna deck|strict antenna deck

# Antenna decks: the kit's, and a run-time copy that counts a diode only where the layers so far join it
ANTENNA_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
TRIAL_KIT_DECK := $(ANTENNA_DECKS)/antenna.drc
TRIAL_STRICT_DECK := $(TRIAL)/strict_antenna.drc

# The stricter deck lets a ratio stand up to 1.1 times the rule's limit (220 against 200 for the metals).
# Markers on nets inside the block alone are listed and left to the block's own sign-off.
TRIAL_KIT_ALLOWANCE := 1.0
TRIAL_STRICT_ALLOWANCE := 1.1
TRIAL_DATABASE := $(HANDOFF_DATABASE_$(TRIAL_REVISION))/final.odb
TRIAL_DECK_THREADS := 4

# The derivative in a smaller outline, as the variant compact125: its own abstract, GDS and database, and the
# chip feed of its outline in place of the released one
TRIAL_LEF_compact125 := $(HANDOFF)/aquifer_dcf_compact125/$(TOP).lef
TRIAL_BLOCK_GDS_compact125 := $(HANDOFF)/aquifer_dcf_compact125/$(TOP).gds
TRIAL_DATABASE_compact125 = $(HANDOFF_DATABASE_aquifer_dcf_compact125)/final.odb
TRIAL_CHIP_FEED_compact125 := flow/chip_feed_compact125.tcl

trial_block_gds = $(or $(TRIAL_BLOCK_GDS_$(1)),$(TRIAL_BLOCK_GDS))
trial_database = $(or $(TRIAL_DATABASE_$(1)),$(TRIAL_DATABASE))

# Picture of the block's east edge, where its shot output pins lie close together
TRIAL_PICTURE := $(TRIAL)/trial_east_edge.png
TRIAL_PICTURE_EDGE := east
TRIAL_PICTURE_WIDTH := 1000

# Stage inputs, with the variant as the argument: a stage reruns only when the sum of these contents changes
TRIAL_COMMON := flow/trial_load.tcl flow/trial_settings.tcl flow/settings.tcl flow/chip_feed.tcl $(TOOL_FILES)
trial_inputs_netlist = $(TRIAL_LEF_$(1)) scripts/trial_netlist.tcl
trial_inputs_floorplan = $(TRIAL)/$(1)/$(TRIAL_TOP).v $(TRIAL_LEF_$(1)) flow/trial_floorplan.tcl $(TRIAL_COMMON)
trial_inputs_grid = $(TRIAL)/$(1)/floorplan.def $(TRIAL_LEF_$(1)) flow/trial_grid.tcl $(TRIAL_COMMON) $(TRIAL_CHIP_FEED_$(1))
trial_inputs_place = $(TRIAL)/$(1)/grid.def $(TRIAL_LEF_$(1)) flow/trial_place.tcl $(TRIAL_COMMON)
trial_inputs_route = $(TRIAL)/$(1)/place.def $(TRIAL_LEF_$(1)) flow/trial_route.tcl $(TRIAL_COMMON)
trial_inputs_trace = $(TRIAL)/$(1)/route.def $(TRIAL_LEF_$(1)) flow/trial_trace.py flow/settings.tcl
trial_inputs_gds = $(TRIAL)/$(1)/route.def $(TRIAL_LEF_$(1)) $(call trial_block_gds,$(1)) flow/merge_gds.py flow/trial_block_gds.py flow/settings.tcl
trial_inputs_edge_cells = $(call trial_database,$(1)) flow/trial_edge_cells.tcl $(TOOL_FILES)
trial_inputs_kit_deck = $(TRIAL)/$(1)/$(TRIAL_TOP).gds $(TRIAL_KIT_DECK) $(TRIAL)/$(1)/route.def $(TRIAL)/$(1)/edge_cells.txt flow/trial_antenna.py
trial_inputs_strict_deck = $(TRIAL)/$(1)/$(TRIAL_TOP).gds $(TRIAL_STRICT_DECK) $(TRIAL)/$(1)/route.def $(TRIAL)/$(1)/edge_cells.txt flow/trial_antenna.py

# Paths of the kit and layout platform, from the flow settings. The settings write run-time copies of some
# timing views, which go under the trial's own folder.
trial_setting = $(shell echo 'source flow/settings.tcl; puts $$$(1)' | BUILD=$(TRIAL) tclsh)
TRIAL_TECH_LEF = $(call trial_setting,tech_lef)
TRIAL_CELL_LEF = $(call trial_setting,cell_lef)
TRIAL_CELL_GDS = $(call trial_setting,cell_gds)
TRIAL_LAYER_MAP = $(call trial_setting,layer_map)
TRIAL_DIODE = $(call trial_setting,antenna_diode)

.PHONY: trial trial-fault
.SECONDEXPANSION:

# Write a step's sum of inputs, and touch it only when the sum changes. Each step has a rule of its own,
# since make takes no pattern rule twice in one chain.
TRIAL_STEPS := netlist $(TRIAL_STAGES) trace gds edge_cells kit_deck strict_deck
define trial_sum_rule
$(TRIAL)/%/$(1).sum: $$$$(call trial_inputs_$(1),$$$$*) FORCE
	@mkdir -p $$(@D)
	@{ for file in $$(call trial_inputs_$(1),$$*); do sha256sum < $$$$file; done; echo $$(call trial_inputs_$(1),$$*); } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; echo "trial: $$* $(1) inputs changed"; fi
endef
$(foreach step,$(TRIAL_STEPS),$(eval $(call trial_sum_rule,$(step))))
.NOTINTERMEDIATE: $(foreach step,$(TRIAL_STEPS),$(TRIAL)/%/$(step).sum) $(foreach stage,$(TRIAL_STAGES),$(TRIAL)/%/$(stage).def) \
	$(TRIAL)/%/$(TRIAL_TOP).v $(TRIAL)/%/$(TRIAL_TOP).gds $(TRIAL)/%/trace.txt $(TRIAL)/%/edge_cells.txt $(TRIAL)/%/kit_antenna.txt \
	$(TRIAL)/%/strict_antenna.txt

# Top netlist from the abstract's pins
$(TRIAL)/%/$(TRIAL_TOP).v: $(TRIAL)/%/netlist.sum
	@tclsh scripts/trial_netlist.tcl $(TRIAL_LEF_$*) $(TRIAL_TOP) $@ || { rm -f $@; exit 1; }

# Run one layout stage from the previous stage's DEF: stage, variant, input DEF
define trial_stage
	@mkdir -p $(TRIAL)/$(2)/reports
	@echo "trial: $(2) $(1) started"
	@BUILD=$(TRIAL) TRIAL_LEF=$(TRIAL_LEF_$(2)) TRIAL_NETLIST=$(TRIAL)/$(2)/$(TRIAL_TOP).v TRIAL_TOP=$(TRIAL_TOP) TRIAL_INPUT=$(3) \
	  TRIAL_OUTPUT=$(TRIAL)/$(2)/$(1).def TRIAL_REPORTS=$(TRIAL)/$(2)/reports TRIAL_CHIP_FEED=$(TRIAL_CHIP_FEED_$(2)) \
	  /usr/bin/time -f "trial: $(1) took %e s" $(PNR) flow/trial_$(1).tcl > $(TRIAL)/$(2)/$(1).log 2>&1 \
	  || { tail -30 $(TRIAL)/$(2)/$(1).log; echo "trial: $(2) $(1) failed, see $(TRIAL)/$(2)/$(1).log"; rm -f $(TRIAL)/$(2)/$(1).def; exit 1; }
	@grep -h "^trial: " $(TRIAL)/$(2)/$(1).log
endef
$(TRIAL)/%/floorplan.def: $(TRIAL)/%/floorplan.sum
	$(call trial_stage,floorplan,$*,)
$(TRIAL)/%/grid.def: $(TRIAL)/%/grid.sum
	$(call trial_stage,grid,$*,$(TRIAL)/$*/floorplan.def)
$(TRIAL)/%/place.def: $(TRIAL)/%/place.sum
	$(call trial_stage,place,$*,$(TRIAL)/$*/grid.def)
$(TRIAL)/%/route.def: $(TRIAL)/%/route.sum
	$(call trial_stage,route,$*,$(TRIAL)/$*/place.def)

# Trace each block pin to its top pin through the routed wires, and hold the wires off the abstract's
# obstructions
$(TRIAL)/%/trace.txt: $(TRIAL)/%/trace.sum
	@echo "trial: $* trace started"
	@/usr/bin/time -f "trial: trace took %e s" $(PYTHON_EXE) flow/trial_trace.py --def $(TRIAL)/$*/route.def \
	  --lef $(TRIAL_TECH_LEF) $(TRIAL_CELL_LEF) $(TRIAL_LEF_$*) --block $(TOP) --diode $(TRIAL_DIODE) --report $@.new \
	  > $(TRIAL)/$*/trace.log 2>&1 \
	  || { tail -20 $(TRIAL)/$*/trace.log; echo "trial: $* trace failed, see $(TRIAL)/$*/trace.log"; exit 1; }
	@grep -h "^trial: " $(TRIAL)/$*/trace.log
	@mv $@.new $@

# GDS of the top with the kit's cells, and the block's own GDS in place of its abstract
$(TRIAL)/%/$(TRIAL_TOP).gds: $(TRIAL)/%/gds.sum
	@echo "trial: $* gds started"
	@{ /usr/bin/time -f "trial: gds of the top took %e s" $(PYTHON_EXE) flow/merge_gds.py --def $(TRIAL)/$*/route.def \
	     --map $(TRIAL_LAYER_MAP) --lef $(TRIAL_TECH_LEF) $(TRIAL_CELL_LEF) $(TRIAL_LEF_$*) --gds $(TRIAL_CELL_GDS) \
	     --top $(TRIAL_TOP) --allow-empty $(TOP) --out $(TRIAL)/$*/top_only.gds \
	   && /usr/bin/time -f "trial: gds merge with the block took %e s" $(PYTHON_EXE) flow/trial_block_gds.py \
	     --top-gds $(TRIAL)/$*/top_only.gds --block-gds $(call trial_block_gds,$*) --block $(TOP) --out $@; } > $(TRIAL)/$*/gds.log 2>&1 \
	  || { tail -20 $(TRIAL)/$*/gds.log; echo "trial: $* gds failed, see $(TRIAL)/$*/gds.log"; rm -f $@; exit 1; }
	@grep -h "^trial: \|wrote" $(TRIAL)/$*/gds.log

# The stricter deck, as a run-time copy of the kit's
$(TRIAL_STRICT_DECK): $(TRIAL_KIT_DECK) flow/trial.mk
	@mkdir -p $(@D)
	@sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $< > $@
	@if cmp -s $< $@; then echo "trial: the stricter deck changed nothing in $<"; rm -f $@; exit 1; fi

# Cells of the block on its port nets, which tell the markers of nets across the block edge from the block's own
$(TRIAL)/%/edge_cells.txt: $(TRIAL)/%/edge_cells.sum
	@TRIAL_DATABASE=$(call trial_database,$*) TRIAL_EDGE_CELLS=$@.new $(PNR) flow/trial_edge_cells.tcl > $(TRIAL)/$*/edge_cells.log 2>&1 \
	  || { tail -20 $(TRIAL)/$*/edge_cells.log; echo "trial: $* edge cells failed"; exit 1; }
	@grep -h "^trial: " $(TRIAL)/$*/edge_cells.log
	@mv $@.new $@

# Run an antenna deck on the merged GDS and judge its markers: deck name, deck file, allowance over the limits.
# The deck writes a relative report beside its input, so every path it gets is absolute.
define trial_deck
	@mkdir -p $(TRIAL)/$(2)/antenna
	@echo "trial: $(2) $(1) antenna deck started"
	@/usr/bin/time -f "trial: $(1) antenna deck took %e s, %M KB" klayout -b -r $(abspath $(3)) \
	    -rd input=$(abspath $(TRIAL)/$(2)/$(TRIAL_TOP).gds) -rd topcell=$(TRIAL_TOP) -rd report=$(abspath $(TRIAL)/$(2)/antenna/$(1).lyrdb) \
	    -rd log=$(abspath $(TRIAL)/$(2)/antenna/$(1)_deck.log) -rd threads=$(TRIAL_DECK_THREADS) > $(TRIAL)/$(2)/antenna/$(1).log 2>&1 \
	  || { tail -20 $(TRIAL)/$(2)/antenna/$(1).log; echo "trial: $(2) $(1) antenna deck failed"; exit 1; }
	@grep -h "^trial: .* took" $(TRIAL)/$(2)/antenna/$(1).log
	@$(PYTHON_EXE) flow/trial_antenna.py --name "$(1) antenna deck" --lyrdb $(TRIAL)/$(2)/antenna/$(1).lyrdb \
	  --def $(TRIAL)/$(2)/route.def --lef $(TRIAL_CELL_LEF) $(TRIAL_LEF_$(2)) --block $(TOP) --edge-cells $(TRIAL)/$(2)/edge_cells.txt \
	  --allowance $(4) --report $(TRIAL)/$(2)/$(1)_antenna.txt.new > $(TRIAL)/$(2)/$(1)_antenna.log 2>&1 \
	  || { tail -20 $(TRIAL)/$(2)/$(1)_antenna.log; echo "trial: $(2) $(1) antenna markers could not be read"; exit 1; }
	@grep -h "^antenna: [0-9]* markers\|^trial: " $(TRIAL)/$(2)/$(1)_antenna.log
	@grep -h "^trial: .* took" $(TRIAL)/$(2)/antenna/$(1).log >> $(TRIAL)/$(2)/$(1)_antenna.txt.new
	@mv $(TRIAL)/$(2)/$(1)_antenna.txt.new $(TRIAL)/$(2)/$(1)_antenna.txt
endef
$(TRIAL)/%/kit_antenna.txt: $(TRIAL)/%/kit_deck.sum
	$(call trial_deck,kit,$*,$(TRIAL_KIT_DECK),$(TRIAL_KIT_ALLOWANCE))
$(TRIAL)/%/strict_antenna.txt: $(TRIAL)/%/strict_deck.sum
	$(call trial_deck,strict,$*,$(TRIAL_STRICT_DECK),$(TRIAL_STRICT_ALLOWANCE))

# Every result of a variant, in order; a missing one fails
TRIAL_RESULTS = $(foreach stage,$(TRIAL_STAGES),$(TRIAL)/$(1)/$(stage).def) $(TRIAL)/$(1)/trace.txt $(TRIAL)/$(1)/kit_antenna.txt \
	$(TRIAL)/$(1)/strict_antenna.txt
TRIAL_TIMED_LOGS = $(foreach step,$(TRIAL_STAGES) trace gds,$(TRIAL)/$(1)/$(step).log) $(TRIAL)/$(1)/antenna/kit.log \
	$(TRIAL)/$(1)/antenna/strict.log
define trial_verdict
	@grep -h "^trial: .* took" $(call TRIAL_TIMED_LOGS,$(1)) 2>/dev/null; \
	  grep -h "^trial: PASS \|^trial: FAIL " $(TRIAL)/$(1)/*.log $(TRIAL)/$(1)/*.txt 2>/dev/null | sort -u > $(TRIAL)/$(1)/results.txt; \
	  failed=0; criteria='$(2)'; IFS='|'; \
	  for criterion in $$criteria; do \
	    IFS=' '; \
	    line=$$(grep -m1 "^trial: [A-Z]* $$criterion " $(TRIAL)/$(1)/results.txt); \
	    if [ -z "$$line" ]; then echo "trial: FAIL $$criterion (did not run)"; failed=1; else echo "$$line"; fi; \
	    case "$$line" in "trial: PASS "*) ;; *) failed=1 ;; esac; \
	  done; \
	  if [ $$failed -eq 0 ]; then echo "trial: PASS $(1) abstract"; else echo "trial: FAIL $(1) abstract"; exit 1; fi
endef

# The trial on the abstract as handed off, which must pass
trial: $(call TRIAL_RESULTS,open) $(TRIAL_PICTURE)
	$(call trial_verdict,open,$(TRIAL_CRITERIA))

# The same trial on the closed abstract, which must fail; then the trace on a routed top with one wire cut,
# and the marker judgement on a planted marker. The closed abstract is judged up to the trace, because the
# antenna decks take half an hour each and have no bearing on the pins' access.
TRIAL_ROUTE_CRITERIA := $(subst |kit antenna deck|strict antenna deck,,$(TRIAL_CRITERIA))
.PHONY: trial-closed
trial-closed: $(foreach stage,$(TRIAL_STAGES),$(TRIAL)/closed/$(stage).def) $(TRIAL)/closed/trace.txt
	@echo "trial: closed abstract judged up to the trace, without the antenna decks"
	$(call trial_verdict,closed,$(TRIAL_ROUTE_CRITERIA))

trial-fault: $(TRIAL)/open/route.def $(TRIAL)/open/edge_cells.txt
	@mkdir -p $(TRIAL)/faults
	@if $(MAKE) --no-print-directory trial-closed > $(TRIAL)/faults/closed.log 2>&1; then \
	  cat $(TRIAL)/faults/closed.log; echo "trial: the closed abstract passed the trial"; exit 1; fi
	@awk '/^trial: FAIL / && !/abstract$$/ && !seen[$$0]++ { sub(/^trial: FAIL /, "trial: closed abstract caught, "); print } /failed, see/' \
	  $(TRIAL)/faults/closed.log | grep . \
	  || { tail -20 $(TRIAL)/faults/closed.log; echo "trial: the closed abstract failed for no stated reason"; exit 1; }
	@grep -h "^trace: FAIL " $(TRIAL)/closed/trace.txt 2>/dev/null | sed 's/^trace: FAIL /trial: closed abstract, /' || true
	@for fault in tests/cases/trial_*.sed; do \
	  name=$$(basename $$fault .sed); \
	  sed -f $$fault $(TRIAL)/open/route.def > $(TRIAL)/faults/$$name.def; \
	  if cmp -s $(TRIAL)/faults/$$name.def $(TRIAL)/open/route.def; then echo "trial: $$name planted nothing"; exit 1; fi; \
	  $(PYTHON_EXE) flow/trial_trace.py --def $(TRIAL)/faults/$$name.def --lef $(TRIAL_TECH_LEF) $(TRIAL_CELL_LEF) $(TRIAL_LEF_open) \
	    --block $(TOP) --diode $(TRIAL_DIODE) --report $(TRIAL)/faults/$$name.txt > $(TRIAL)/faults/$$name.log 2>&1 \
	    || { tail -5 $(TRIAL)/faults/$$name.log; echo "trial: trace of $$name did not run"; exit 1; }; \
	  grep -q "^trial: FAIL " $(TRIAL)/faults/$$name.txt || { cat $(TRIAL)/faults/$$name.txt; echo "trial: $$name passed"; exit 1; }; \
	  echo "trial: $$name caught, $$(grep -m1 '^trial: FAIL ' $(TRIAL)/faults/$$name.txt | sed 's/^trial: FAIL //')"; \
	  echo "trial: $$name $$(grep -m1 '^trace: FAIL ' $(TRIAL)/faults/$$name.txt | sed 's/^trace: FAIL //')"; \
	done
	@for fault in tests/cases/trial_*.lyrdb; do \
	  name=$$(basename $$fault .lyrdb); \
	  $(PYTHON_EXE) flow/trial_antenna.py --name "strict antenna deck" --lyrdb $$fault --def $(TRIAL)/open/route.def \
	    --lef $(TRIAL_CELL_LEF) $(TRIAL_LEF_open) --block $(TOP) --edge-cells $(TRIAL)/open/edge_cells.txt \
	    --allowance $(TRIAL_STRICT_ALLOWANCE) --report $(TRIAL)/faults/$$name.txt > $(TRIAL)/faults/$$name.log 2>&1 \
	    || { tail -5 $(TRIAL)/faults/$$name.log; echo "trial: markers of $$name could not be read"; exit 1; }; \
	  grep -q "^trial: FAIL " $(TRIAL)/faults/$$name.txt || { cat $(TRIAL)/faults/$$name.txt; echo "trial: $$name passed"; exit 1; }; \
	  echo "trial: $$name caught, $$(grep -m1 '^trial: FAIL ' $(TRIAL)/faults/$$name.txt | sed 's/^trial: FAIL //')"; \
	done

# Picture of the routed top around one block edge
$(TRIAL_PICTURE): $(TRIAL)/open/route.def flow/trial_picture.tcl
	@BUILD=$(TRIAL) TRIAL_LEF=$(TRIAL_LEF_open) TRIAL_DEF=$< TRIAL_PICTURE_EDGE=$(TRIAL_PICTURE_EDGE) TRIAL_PICTURE_WIDTH=$(TRIAL_PICTURE_WIDTH) \
	  TRIAL_PICTURE=$@ $(OPENROAD_GUI) -exit flow/trial_picture.tcl > $(TRIAL)/picture.log 2>&1 \
	  || { tail -20 $(TRIAL)/picture.log; exit 1; }
	@grep -h "^trial: " $(TRIAL)/picture.log

# The trial with its two antenna decks side by side, then the faults, as make signoff runs them
.PHONY: trial-all
trial-all:
	@$(MAKE) --no-print-directory -j 2 trial
	@$(MAKE) --no-print-directory trial-fault

# Picture of the routed top of a variant in its own folder
$(TRIAL)/%/trial_east_edge.png: $(TRIAL)/%/route.def flow/trial_picture.tcl
	@BUILD=$(TRIAL) TRIAL_LEF=$(TRIAL_LEF_$*) TRIAL_DEF=$< TRIAL_PICTURE_EDGE=$(TRIAL_PICTURE_EDGE) TRIAL_PICTURE_WIDTH=$(TRIAL_PICTURE_WIDTH) \
	  TRIAL_PICTURE=$@ $(OPENROAD_GUI) -exit flow/trial_picture.tcl > $(TRIAL)/$*/picture.log 2>&1 \
	  || { tail -20 $(TRIAL)/$*/picture.log; exit 1; }
	@grep -h "^trial: " $(TRIAL)/$*/picture.log

# The trial of the derivative in its own folder, with its picture there; then with both decks side by side, as
# make signoff runs it
.PHONY: trial-compact125 trial-compact125-all
trial-compact125: $(call TRIAL_RESULTS,compact125) $(TRIAL)/compact125/trial_east_edge.png
	$(call trial_verdict,compact125,$(TRIAL_CRITERIA))

trial-compact125-all:
	@$(MAKE) --no-print-directory -j 2 trial-compact125
