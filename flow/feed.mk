# Aquifer-DCF supply feed points

FEED_BUILD := $(BUILD)/feed
FEED_CHIP := flow/chip_feed.tcl
FEED_LAYOUTS := $(BUILD)/flow/final.def $(BUILD)/eco/final.def $(FIX125_FINAL_DEF)
FEED_CONFIGS := signoff/aquifer_dcf.toml signoff/aquifer_dcf_eco125.toml $(FIX125_SIGNOFF_CONFIG)
FEED_POINTS := $(FEED_BUILD)/feed_points.toml
FEED_FAULTS := $(FEED_BUILD)/faults

# Run the generator on a chip feed and layouts: chip feed, layouts, output, log
FEED_RUN = tclsh scripts/supply_feed.tcl $(1) $(2) > $(3) 2> $(4)

# Print a configuration's feed points, from their comment to the end of the VSS list
FEED_LIST = awk '/^\# Feed points/ { on = 1 } on { print } on && /^]$$/ && ++lists == 2 { exit }' $(1)

.PHONY: supply-feed supply-feed-faults

# Feed points of every revision, which must equal those in every sign-off configuration
supply-feed: scripts/supply_feed.tcl $(FEED_CHIP)
	@mkdir -p $(FEED_BUILD)
	@if ! $(call FEED_RUN,$(FEED_CHIP),$(FEED_LAYOUTS),$(FEED_POINTS),$(FEED_BUILD)/supply_feed.log); then \
	  cat $(FEED_BUILD)/supply_feed.log; rm -f $(FEED_POINTS); exit 1; fi
	@cat $(FEED_BUILD)/supply_feed.log
	@for config in $(FEED_CONFIGS); do \
	  $(call FEED_LIST,$$config) > $(FEED_BUILD)/$$(basename $$config .toml).points; \
	  if ! cmp -s $(FEED_POINTS) $(FEED_BUILD)/$$(basename $$config .toml).points; then \
	    echo "supply_feed: FAIL $$config holds other feed points than $(FEED_POINTS): replace its list under [power] with that file"; exit 1; fi; \
	  echo "supply_feed: $$config holds the feed points"; \
	done
	@echo "supply_feed: PASS every configuration holds the feed points of every layout"

# Plant each fault of tests/cases in turn, and see the generator fail on it. The layouts are cut after their
# supply wiring, which is all that the generator reads.
supply-feed-faults: scripts/supply_feed.tcl $(FEED_CHIP)
	@mkdir -p $(FEED_FAULTS)
	@sed -n '1,/^END SPECIALNETS/p' $(firstword $(FEED_LAYOUTS)) > $(FEED_FAULTS)/base.def
	@grep -q "^END SPECIALNETS" $(FEED_FAULTS)/base.def || { echo "supply_feed: no supply wiring in $(firstword $(FEED_LAYOUTS))"; exit 1; }
	@for fault in tests/cases/supply_feed_*.sed; do \
	  name=$$(basename $$fault .sed); \
	  sed -f $$fault $(FEED_FAULTS)/base.def > $(FEED_FAULTS)/$$name.def; \
	  if cmp -s $(FEED_FAULTS)/$$name.def $(FEED_FAULTS)/base.def; then echo "supply_feed: $$name planted nothing"; exit 1; fi; \
	  if $(call FEED_RUN,$(FEED_CHIP),$(FEED_FAULTS)/base.def $(FEED_FAULTS)/$$name.def,/dev/null,$(FEED_FAULTS)/$$name.log); then \
	    echo "supply_feed: $$name passed"; exit 1; fi; \
	  echo "supply_feed: $$name caught, $$(grep -m1 'FAIL ' $(FEED_FAULTS)/$$name.log)"; \
	done
	@for fault in tests/cases/supply_feed_*.tcl; do \
	  name=$$(basename $$fault .tcl); \
	  if $(call FEED_RUN,$$fault,$(FEED_FAULTS)/base.def,/dev/null,$(FEED_FAULTS)/$$name.log); then \
	    echo "supply_feed: $$name passed"; exit 1; fi; \
	  echo "supply_feed: $$name caught, $$(grep -m1 'FAIL ' $(FEED_FAULTS)/$$name.log)"; \
	done
	@if $(call FEED_RUN,$(FEED_CHIP),$(FEED_FAULTS)/missing.def,/dev/null,$(FEED_FAULTS)/missing.log); then \
	  echo "supply_feed: a missing layout passed"; exit 1; fi
	@echo "supply_feed: missing layout caught, $$(grep -m1 'FAIL ' $(FEED_FAULTS)/missing.log)"
