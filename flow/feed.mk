# Aquifer-DCF supply feed points

FEED_BUILD := $(BUILD)/feed
FEED_CHIP := flow/chip_feed.tcl
FEED_LAYOUTS := $(BUILD)/flow/final.def $(BUILD)/eco/final.def
FEED_CONFIGS := signoff/aquifer_dcf.toml signoff/aquifer_dcf_eco125.toml
FEED_POINTS := $(FEED_BUILD)/feed_points.toml
FEED_FAULTS := $(FEED_BUILD)/faults

# Planted faults of the released layouts; those of the derivative lie on its own outline
FEED_FAULT_LAYOUTS := $(sort $(filter-out tests/cases/supply_feed_compact125_%,$(wildcard tests/cases/supply_feed_*.sed)))
FEED_FAULT_CHIPS := $(sort $(filter-out tests/cases/supply_feed_compact125_%,$(wildcard tests/cases/supply_feed_*.tcl)))

# The derivative in a smaller outline, with a chip feed, layout, configuration and faults of its own
FEED_COMPACT125 := $(FEED_BUILD)/compact125
FEED_COMPACT125_CHIP := flow/chip_feed_compact125.tcl
FEED_COMPACT125_LAYOUT = $(COMPACT125_FINAL)/final.def
FEED_COMPACT125_CONFIG = $(COMPACT125_SIGNOFF_CONFIG)
FEED_COMPACT125_FAULTS := $(FEED_COMPACT125)/faults
FEED_COMPACT125_FAULT_LAYOUTS := $(sort $(wildcard tests/cases/supply_feed_compact125_*.sed))
FEED_COMPACT125_FAULT_CHIPS := $(sort $(wildcard tests/cases/supply_feed_compact125_*.tcl))

# Run the generator on a chip feed and layouts: chip feed, layouts, output, log
FEED_RUN = tclsh scripts/supply_feed.tcl $(1) $(2) > $(3) 2> $(4)

# Print a configuration's feed points, from their comment to the end of the VSS list
FEED_LIST = awk '/^\# Feed points/ { on = 1 } on { print } on && /^]$$/ && ++lists == 2 { exit }' $(1)

# Test that a configuration holds the feed points of a list: configuration, list, copy of its own points
FEED_HOLDS = { $(call FEED_LIST,$(1)) > $(3) && cmp -s $(2) $(3); }

.PHONY: supply-feed supply-feed-faults supply-feed-compact125 supply-feed-compact125-faults

# Feed points of the two layouts in the released outline, which must equal those in both their configurations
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

# Plant each fault in turn, and see the generator fail on it: chip feed, layout, configurations, folder,
# faults of the layout, faults of the chip feed. The layout is cut after its supply wiring, which is all that
# the generator reads. Then move the first feed point of each configuration to TopMetal2 and see the
# comparison fail on it, against the configuration's own list, so that the faults need no generator run.
define feed_faults
	@mkdir -p $(4)
	@sed -n '1,/^END SPECIALNETS/p' $(2) > $(4)/base.def
	@grep -q "^END SPECIALNETS" $(4)/base.def || { echo "supply_feed: no supply wiring in $(2)"; exit 1; }
	@for fault in $(5); do \
	  name=$$(basename $$fault .sed); \
	  sed -f $$fault $(4)/base.def > $(4)/$$name.def; \
	  if cmp -s $(4)/$$name.def $(4)/base.def; then echo "supply_feed: $$name planted nothing"; exit 1; fi; \
	  if $(call FEED_RUN,$(1),$(4)/base.def $(4)/$$name.def,/dev/null,$(4)/$$name.log); then \
	    echo "supply_feed: $$name passed"; exit 1; fi; \
	  echo "supply_feed: $$name caught, $$(grep -m1 'FAIL ' $(4)/$$name.log)"; \
	done
	@for fault in $(6); do \
	  name=$$(basename $$fault .tcl); \
	  if $(call FEED_RUN,$$fault,$(4)/base.def,/dev/null,$(4)/$$name.log); then \
	    echo "supply_feed: $$name passed"; exit 1; fi; \
	  echo "supply_feed: $$name caught, $$(grep -m1 'FAIL ' $(4)/$$name.log)"; \
	done
	@if $(call FEED_RUN,$(1),$(4)/missing.def,/dev/null,$(4)/missing.log); then \
	  echo "supply_feed: a missing layout passed"; exit 1; fi
	@echo "supply_feed: missing layout caught, $$(grep -m1 'FAIL ' $(4)/missing.log)"
	@for config in $(3); do \
	  name=$$(basename $$config .toml); \
	  awk '/^# Feed points/ { on = 1 } on && !moved && sub(/"TopMetal1", /, "\"TopMetal2\", ") { moved = 1 } { print }' \
	    $$config > $(4)/$$name.toml || { echo "supply_feed: FAIL cannot read $$config"; exit 1; }; \
	  if cmp -s $$config $(4)/$$name.toml; then echo "supply_feed: $$name moved point planted nothing"; exit 1; fi; \
	  $(call FEED_LIST,$$config) > $(4)/$$name.points; \
	  if $(call FEED_HOLDS,$(4)/$$name.toml,$(4)/$$name.points,$(4)/$$name.moved.points); then \
	    echo "supply_feed: $$name with a moved feed point passed"; exit 1; fi; \
	  echo "supply_feed: $$name with its first feed point on TopMetal2 caught, $$(diff $(4)/$$name.points $(4)/$$name.moved.points | grep -c '^>') line of its list differs"; \
	done
	@if $(call FEED_HOLDS,$(4)/missing.toml,$(4)/$(basename $(notdir $(firstword $(3)))).points,$(4)/missing.points) 2> $(4)/missing_config.log; then \
	  echo "supply_feed: a missing configuration passed"; exit 1; fi
	@echo "supply_feed: missing configuration caught, $$(head -1 $(4)/missing_config.log)"
endef

supply-feed-faults: scripts/supply_feed.tcl $(FEED_CHIP)
	$(call feed_faults,$(FEED_CHIP),$(firstword $(FEED_LAYOUTS)),$(FEED_CONFIGS),$(FEED_FAULTS),$(FEED_FAULT_LAYOUTS),$(FEED_FAULT_CHIPS))

# Feed points of one layout from its own chip feed, which must equal those in its configuration: target,
# chip feed, layout, configuration, folder
define feed_outline
	@mkdir -p $(5)
	@if ! FEED_TARGET=$(1) $(call FEED_RUN,$(2),$(3),$(5)/feed_points.toml,$(5)/supply_feed.log); then \
	  cat $(5)/supply_feed.log; rm -f $(5)/feed_points.toml; exit 1; fi
	@cat $(5)/supply_feed.log
	@test -f $(4) || { echo "supply_feed: FAIL $(4) does not exist"; exit 1; }
	@$(call FEED_HOLDS,$(4),$(5)/feed_points.toml,$(5)/$(basename $(notdir $(4))).points) \
	  || { echo "supply_feed: FAIL $(4) holds other feed points than $(5)/feed_points.toml: replace its list under [power] with that file"; exit 1; }
	@echo "supply_feed: PASS $(4) holds the feed points of $(3)"
endef

# Feed points of the derivative
supply-feed-compact125: scripts/supply_feed.tcl $(FEED_COMPACT125_CHIP)
	$(call feed_outline,$@,$(FEED_COMPACT125_CHIP),$(FEED_COMPACT125_LAYOUT),$(FEED_COMPACT125_CONFIG),$(FEED_COMPACT125))

# The derivative's faults, with the released chip feed among them, whose top VDD strap lies above its die
supply-feed-compact125-faults: scripts/supply_feed.tcl $(FEED_COMPACT125_CHIP)
	$(call feed_faults,$(FEED_COMPACT125_CHIP),$(FEED_COMPACT125_LAYOUT),$(FEED_COMPACT125_CONFIG),$(FEED_COMPACT125_FAULTS),$(FEED_COMPACT125_FAULT_LAYOUTS),$(FEED_COMPACT125_FAULT_CHIPS))
