# Aquifer-DCF supply feed points

FEED_BUILD := $(BUILD)/feed
FEED_CHIP := flow/chip_feed.tcl
FEED_LAYOUTS := $(BUILD)/flow/final.def $(BUILD)/eco/final.def $(FIX125_FINAL_DEF) $(SPARE125_LAYOUT)/final.def $(METAL125_LAYOUT)/final.def
FEED_CONFIGS := signoff/aquifer_dcf.toml signoff/aquifer_dcf_eco125.toml $(FIX125_SIGNOFF_CONFIG) \
	signoff/aquifer_dcf_spare125.toml signoff/aquifer_dcf_metal125.toml
FEED_POINTS := $(FEED_BUILD)/feed_points.toml
FEED_FAULTS := $(FEED_BUILD)/faults

# Run the generator on a chip feed and layouts: chip feed, layouts, output, log
FEED_RUN = tclsh scripts/supply_feed.tcl $(1) $(2) > $(3) 2> $(4)

# Print a configuration's feed points, from their comment to the end of the VSS list
FEED_LIST = awk '/^\# Feed points/ { on = 1 } on { print } on && /^]$$/ && ++lists == 2 { exit }' $(1)

# Test that a configuration holds the feed points of a list: configuration, list, copy of its own points
FEED_HOLDS = { $(call FEED_LIST,$(1)) > $(3) && cmp -s $(2) $(3); }

.PHONY: supply-feed supply-feed-faults

# Feed points of every revision, which must equal those in every sign-off configuration
supply-feed: scripts/supply_feed.tcl $(FEED_CHIP)
	@mkdir -p $(FEED_BUILD)
	@if ! $(call FEED_RUN,$(FEED_CHIP),$(FEED_LAYOUTS),$(FEED_POINTS),$(FEED_BUILD)/supply_feed.log); then \
	  cat $(FEED_BUILD)/supply_feed.log; rm -f $(FEED_POINTS); exit 1; fi
	@cat $(FEED_BUILD)/supply_feed.log
	@failed=0; \
	  for config in $(FEED_CONFIGS); do \
	    if [ ! -f $$config ]; then echo "supply_feed: FAIL $$config does not exist"; failed=1; continue; fi; \
	    if ! $(call FEED_HOLDS,$$config,$(FEED_POINTS),$(FEED_BUILD)/$$(basename $$config .toml).points); then \
	      echo "supply_feed: FAIL $$config holds other feed points than $(FEED_POINTS): replace its list under [power] with that file"; \
	      failed=1; continue; fi; \
	    echo "supply_feed: $$config holds the feed points"; \
	  done; \
	  test $$failed -eq 0 || { echo "supply_feed: FAIL not every configuration holds the feed points"; exit 1; }
	@echo "supply_feed: PASS all $(words $(FEED_CONFIGS)) configurations hold the feed points of all $(words $(FEED_LAYOUTS)) layouts"

# Plant each fault of tests/cases in turn, and see the generator fail on it. The layouts are cut after their
# supply wiring, which is all that the generator reads. Then move the first feed point of each configuration
# to TopMetal2 and see the comparison fail on it, against the configuration's own list, so that the faults
# need no generator run.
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
	@for config in $(FEED_CONFIGS); do \
	  name=$$(basename $$config .toml); \
	  awk '/^# Feed points/ { on = 1 } on && !moved && sub(/"TopMetal1", /, "\"TopMetal2\", ") { moved = 1 } { print }' \
	    $$config > $(FEED_FAULTS)/$$name.toml || { echo "supply_feed: FAIL cannot read $$config"; exit 1; }; \
	  if cmp -s $$config $(FEED_FAULTS)/$$name.toml; then echo "supply_feed: $$name moved point planted nothing"; exit 1; fi; \
	  $(call FEED_LIST,$$config) > $(FEED_FAULTS)/$$name.points; \
	  if $(call FEED_HOLDS,$(FEED_FAULTS)/$$name.toml,$(FEED_FAULTS)/$$name.points,$(FEED_FAULTS)/$$name.moved.points); then \
	    echo "supply_feed: $$name with a moved feed point passed"; exit 1; fi; \
	  echo "supply_feed: $$name with its first feed point on TopMetal2 caught, $$(diff $(FEED_FAULTS)/$$name.points $(FEED_FAULTS)/$$name.moved.points | grep -c '^>') line of its list differs"; \
	done
	@if $(call FEED_HOLDS,$(FEED_FAULTS)/missing.toml,$(FEED_FAULTS)/$(basename $(notdir $(firstword $(FEED_CONFIGS)))).points,$(FEED_FAULTS)/missing.points) 2> $(FEED_FAULTS)/missing_config.log; then \
	  echo "supply_feed: a missing configuration passed"; exit 1; fi
	@echo "supply_feed: missing configuration caught, $$(head -1 $(FEED_FAULTS)/missing_config.log)"
