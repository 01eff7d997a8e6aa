# Aquifer-DCF build

BUILD ?= build
export BUILD

.PHONY: all help
all: place

help:
	@echo "make ci         every check that continuous integration runs"
	@echo "make test       bench on the RTL through the sign-off command"
	@echo "make synth      synthesis"
	@echo "make floorplan  floorplan, scan swap and power grid"
	@echo "make place      global placement, scan stitch and detailed placement"
	@echo "make placed-def the placed DEF, for the early sign-off run"
	@echo "make check-floorplan         floorplan and scan check of the placed design"
	@echo "make check-floorplan-faults  the same check on planted faults, each of which must fail"
	@echo "make signoff    every stage to GDS from a clean checkout, the whole sign-off run and the own checks"
	@echo "make eco        the 125 MHz revision: ECO rounds on the routed layout, each proved equal to the RTL"
	@echo "make eco-signoff  the whole sign-off run of the 125 MHz revision and its own checks"
	@echo "make fix125-bench  every bench run on the patched RTL of the fixed 125 MHz revision"
	@echo "make fix125-shows-fault  the fixed revision's new cases on release 1.0, each of which must fail"
	@echo "make fix125     the fixed 125 MHz revision: functional patch and timing round on the 125 MHz layout, each proved"
	@echo "make fix125-equiv-release  the fixed revision's netlist against release 1.0, which must differ at the fix alone"
	@echo "make fix125-signoff  the whole sign-off run of the fixed 125 MHz revision, its own checks and its cases on release 1.0"
	@echo "make model      reference model runs"
	@echo "make units      every unit bench, with its listed misses"
	@echo "make handoff    hand-off views of HANDOFF_REVISION (aquifer_dcf, aquifer_dcf_eco125 or aquifer_dcf_fix125) under build/handoff"
	@echo "make handoff-all  the views of every revision, each checked, with the ECO scripts and touched counts"
	@echo "make handoff-check         own check of those views"
	@echo "make handoff-check-faults  the same check on planted bad views, each of which must fail"
	@echo "make trial      routing trial of the 125 MHz abstract at a small top, with both antenna decks"
	@echo "make trial-fault  the trial on the release 1.0 abstract and on planted cases, each of which must fail"
	@echo "make supply-feed  the sign-off feed points at the chip's TopMetal2 crossings, against every configuration"

include tools/tools.mk
include $(wildcard flow/flow.mk eco/eco.mk eco/fix125.mk eco/fix125_layout.mk flow/handoff.mk flow/trial.mk flow/feed.mk tb/bench.mk tb/unit/*.mk tb/probes/*.mk model/model.mk)

# Sign-off command groups used while working
SIGNOFF_CONFIG := signoff/aquifer_dcf.toml
SIGNOFF_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: test signoff-function signoff-early ci
test: signoff-function

signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only $(SIGNOFF_FUNCTION_CHECKS) --out $(BUILD)/signoff/function

signoff-early: $(BUILD)/flow/placed.def
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/flow/placed.def --out $(BUILD)/signoff/early

# Whole sign-off: every stage to GDS, the ECO rounds and the fixed revision's functional ECO, then for each
# revision the sign-off command in both modes and the project's own checks, one revision at a time. Beside
# them run two chains that need only the built layouts: the feed points, the hand-off views of every revision
# with their planted faults and the routing trial of the 125 MHz abstract, and the fixed revision's cases on
# release 1.0, whose netlist run takes about 40 minutes. Their logs are printed when they end.
# The command's verdict is its last line; SIGNOFF OPEN exits 0 while every miss is listed in signoff/pending.
SIGNOFF_OWN_CHECKS ?= check-floorplan check-floorplan-final check-clock-tree scan-check-final xcheck xcheck-final
SIGNOFF_VIEW_STEPS ?= supply-feed supply-feed-faults handoff-all handoff-check-faults-all trial-all
SIGNOFF_RELEASE_STEPS ?= fix125-shows-fault
SIGNOFF_LOGS := $(BUILD)/signoff/logs
.PHONY: signoff signoff-own
signoff: gds routed-picture eco fix125
	@rm -rf $(SIGNOFF_LOGS)
	@mkdir -p $(SIGNOFF_LOGS)
	@echo "signoff: the view steps run beside the sign-off runs, logged in $(SIGNOFF_LOGS)/views.log"
	@scripts/ci_steps.sh $(SIGNOFF_VIEW_STEPS) > $(SIGNOFF_LOGS)/views.log 2>&1 & views=$$!; \
	  scripts/ci_steps.sh $(SIGNOFF_RELEASE_STEPS) > $(SIGNOFF_LOGS)/release.log 2>&1 & release=$$!; \
	  status=0; \
	  signoff run $(SIGNOFF_CONFIG) --out $(BUILD)/signoff/full || status=1; \
	  scripts/ci_steps.sh $(SIGNOFF_OWN_CHECKS) || status=1; \
	  signoff run $(ECO_SIGNOFF_CONFIG) --out $(BUILD)/signoff/eco125 || status=1; \
	  scripts/ci_steps.sh $(ECO_OWN_CHECKS) || status=1; \
	  signoff run $(FIX125_SIGNOFF_CONFIG) --out $(BUILD)/signoff/fix125 || status=1; \
	  scripts/ci_steps.sh $(filter-out $(SIGNOFF_RELEASE_STEPS),$(FIX125_SIGNOFF_STEPS)) || status=1; \
	  wait $$release || status=1; \
	  cat $(SIGNOFF_LOGS)/release.log; \
	  wait $$views || status=1; \
	  cat $(SIGNOFF_LOGS)/views.log; \
	  if [ $$status -eq 0 ]; then echo "signoff: every sign-off run and every step passed"; else echo "signoff: FAIL, see the steps above"; fi; \
	  exit $$status

signoff-own:
	scripts/ci_steps.sh $(SIGNOFF_OWN_CHECKS)

# Continuous integration, step by step
CI_STEPS ?= signoff-function model-test units xcheck place check-floorplan check-floorplan-faults stage-check-faults equiv equiv-fault-caught scan-check check-faults-caught eco-touched-fault signoff-early

ci:
	scripts/ci_steps.sh $(CI_STEPS)

.PHONY: equiv-fault-caught
equiv-fault-caught:
	@mkdir -p $(BUILD)/equiv
	@if $(MAKE) --no-print-directory equiv-fault > $(BUILD)/equiv/fault-caught.log 2>&1; then \
	  cat $(BUILD)/equiv/fault-caught.log; echo "equiv: the swapped gate was not caught"; exit 1; fi
	@grep "is not equivalent to the RTL, exit 1" $(BUILD)/equiv/fault-caught.log \
	  || { cat $(BUILD)/equiv/fault-caught.log; echo "equiv: the faulty netlist did not fail by a disproof"; exit 1; }
	@echo "equiv: the swapped gate was caught"
