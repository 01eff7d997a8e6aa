# Views of the retired revisions

# The Makefile includes neither this file nor the layout rules of these revisions, so none of them is built.
# The parts below extend flow/handoff.mk, flow/feed.mk and flow/trial.mk, and must be read after them.

# Hand-off: layout folder and clk period of each revision
HANDOFF_DATABASE_aquifer_dcf_fix125 := $(FIX125_LAYOUT)
HANDOFF_PERIOD_aquifer_dcf_fix125 := 8.0
HANDOFF_DATABASE_aquifer_dcf_spare125 := $(SPARE125_LAYOUT)
HANDOFF_PERIOD_aquifer_dcf_spare125 := 8.0
HANDOFF_DATABASE_aquifer_dcf_metal125 := $(METAL125_LAYOUT)
HANDOFF_PERIOD_aquifer_dcf_metal125 := 8.0
HANDOFF_DATABASE_aquifer_dcf_rev2_125 = $(REV2_FINAL)
HANDOFF_PERIOD_aquifer_dcf_rev2_125 := 8.0

# The second stepping has the derivative's outline and pins, and its faults
HANDOFF_LEF_FAULTS_aquifer_dcf_rev2_125 = $(HANDOFF_LEF_FAULTS_aquifer_dcf_compact125)

# The second stepping, in the derivative's outline
FEED_REV2 := $(FEED_BUILD)/rev2
FEED_REV2_LAYOUT = $(REV2_FINAL)/final.def
FEED_REV2_CONFIG = $(REV2_SIGNOFF_CONFIG)

.PHONY: supply-feed-rev2 supply-feed-rev2-faults

# Feed points of the second stepping, in the derivative's outline and chip feed, from its own layout, and the
# derivative's faults planted in that layout
supply-feed-rev2: scripts/supply_feed.tcl $(FEED_COMPACT125_CHIP)
	$(call feed_outline,$@,$(FEED_COMPACT125_CHIP),$(FEED_REV2_LAYOUT),$(FEED_REV2_CONFIG),$(FEED_REV2))

supply-feed-rev2-faults: scripts/supply_feed.tcl $(FEED_COMPACT125_CHIP)
	$(call feed_faults,$(FEED_COMPACT125_CHIP),$(FEED_REV2_LAYOUT),$(FEED_REV2_CONFIG),$(FEED_REV2)/faults,$(FEED_COMPACT125_FAULT_LAYOUTS),$(FEED_COMPACT125_FAULT_CHIPS))

# The second stepping, as the variant rev2, in the derivative's outline and chip feed
TRIAL_LEF_rev2 := $(HANDOFF)/aquifer_dcf_rev2_125/$(TOP).lef
TRIAL_BLOCK_GDS_rev2 := $(HANDOFF)/aquifer_dcf_rev2_125/$(TOP).gds
TRIAL_DATABASE_rev2 = $(HANDOFF_DATABASE_aquifer_dcf_rev2_125)/final.odb
TRIAL_CHIP_FEED_rev2 := flow/chip_feed_compact125.tcl

.PHONY: trial-rev2 trial-rev2-all
trial-rev2: $(call TRIAL_RESULTS,rev2) $(TRIAL)/rev2/trial_east_edge.png
	$(call trial_verdict,rev2,$(TRIAL_CRITERIA))

trial-rev2-all:
	@$(MAKE) --no-print-directory -j 2 trial-rev2
