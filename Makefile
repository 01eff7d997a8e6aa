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
	@echo "make signoff    every stage of aquifer_dcf, aquifer_dcf_eco125 and aquifer_dcf_compact125 to GDS from a clean"
	@echo "                checkout, then each revision's whole sign-off run and own checks, SIGNOFF_PARALLEL runs at a"
	@echo "                time, beside the feed points, the hand-off views and the routing trials"
	@echo "make signoff-chains  the same runs and checks on the layouts already built"
	@echo "make eco        the 125 MHz revision: ECO rounds on the routed layout, each proved equal to the RTL"
	@echo "make eco-signoff  the whole sign-off run of the 125 MHz revision and its own checks"
	@echo "make metal125-copy  the patched copy of the RTL and the bench that the derivative is built from"
	@echo "make metal125-bench  every bench run on that copy, the four-state run after them"
	@echo "make compact125  the derivative in a smaller outline: synthesis at 8.0 ns, REVISION tie cells, the flow in its fixed"
	@echo "                core with spare cells, and its last ECO stage, each netlist proved"
	@echo "make compact125-own  the derivative's own checks"
	@echo "make compact125-signoff  the whole sign-off run of the derivative and its own checks"
	@echo "make model      reference model runs"
	@echo "make units      every unit bench, with its listed misses"
	@echo "make directed   the directed bench, one run for each fault case, on DIRECTED_DESIGN (the RTL by default)"
	@echo "make handoff    hand-off views of HANDOFF_REVISION under build/handoff: aquifer_dcf, aquifer_dcf_eco125 or"
	@echo "                aquifer_dcf_compact125"
	@echo "make handoff-all  the views of all three revisions, each checked, with the ECO rounds' scripts and touched counts"
	@echo "make handoff-check         own check of those views"
	@echo "make handoff-check-faults  the same check on planted bad views, each of which must fail"
	@echo "make trial      routing trial of the 125 MHz abstract at a small top, with both antenna decks"
	@echo "make trial-fault  the trial on the release 1.0 abstract and on planted cases, each of which must fail"
	@echo "make trial-compact125  routing trial of the derivative's abstract in its own outline and chip feed"
	@echo "make supply-feed  the sign-off feed points at the chip's TopMetal2 crossings, against both configurations of the"
	@echo "                released outline; make supply-feed-compact125 those of the derivative"

include tools/tools.mk
include $(wildcard flow/flow.mk eco/eco.mk eco/fix125.mk eco/metal125.mk flow/derivative.mk flow/compact125.mk flow/handoff.mk flow/trial.mk flow/feed.mk tb/bench.mk tb/directed.mk tb/probes/probes.mk tb/unit/*.mk model/model.mk)

# Sign-off command groups used while working
SIGNOFF_CONFIG := signoff/aquifer_dcf.toml
SIGNOFF_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: test signoff-function signoff-early ci
test: signoff-function

signoff-function: $(FIX125_COPY)
	signoff run $(SIGNOFF_CONFIG) --only $(SIGNOFF_FUNCTION_CHECKS) --out $(BUILD)/signoff/function

signoff-early: $(BUILD)/flow/placed.def
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/flow/placed.def --out $(BUILD)/signoff/early

# Whole sign-off: every stage to GDS, the ECO rounds and the derivative, then for each of the three revisions a
# chain of the sign-off command in both modes and the project's own checks. The sign-off chains run side by
# side, at most SIGNOFF_PARALLEL at a time. Beside them run two chains that need only the built layouts: the
# views chain, with the feed points, the hand-off views of every revision with their planted faults and the
# routing trials of the 125 MHz and the derivative's abstracts, and the release chain of SIGNOFF_RELEASE_STEPS,
# which is empty for these three revisions. Each chain's log is printed when it ends.
# The command's verdict is its last line; SIGNOFF OPEN exits 0 while every miss is listed in signoff/pending.
SIGNOFF_OWN_CHECKS ?= check-floorplan check-floorplan-final check-clock-tree scan-check-final xcheck xcheck-final
SIGNOFF_VIEW_STEPS ?= supply-feed supply-feed-faults supply-feed-compact125 supply-feed-compact125-faults handoff-all \
	handoff-check-faults-all trial-all trial-compact125-all
SIGNOFF_RELEASE_STEPS ?=
SIGNOFF_LOGS := $(BUILD)/signoff/logs
SIGNOFF_COMMAND := signoff

# Sign-off chains at a time, and cores for each run: two runs fit the memory, and 14 of the 15 cores
SIGNOFF_PARALLEL ?= 2
SIGNOFF_CORES ?= 7

# Seconds between looks at the running chains
SIGNOFF_POLL ?= 10

# Seconds from one sign-off run's start to the next. A run holds about 12 GB from its first minutes and up
# to about 22 GB in its last 25 minutes, when DRC, LVS, the drop analysis and the random runs overlap, and
# two runs in that phase passed the machine's 47 GB, so the second was killed. Started 25 minutes apart,
# they do not meet there.
SIGNOFF_STAGGER ?= 1500

# The views chain holds up to 13 GB while the routing trials' antenna decks run (11.1 GB for the derivative's
# kit deck in r35), and two runs beside the view and release chains reached 46 GB, so one was killed: while
# either chain runs, the two take one of the slots. A run also starts only while the machine has this many GB
# available.
SIGNOFF_START_MEMORY ?= 24

# Chains of the revisions: configuration, and the steps after the run, each step once. SIGNOFF_FLAGS_NAME
# gives one run more options, such as --record for a revision that has no figures in runs/signoff.csv yet.
# The derivative goes first, since its steps take longest.
SIGNOFF_CHAINS := compact125 full eco125
SIGNOFF_CHAIN_CONFIG_compact125 = $(COMPACT125_SIGNOFF_CONFIG)
SIGNOFF_CHAIN_STEPS_compact125 = $(COMPACT125_OWN_CHECKS)
SIGNOFF_CHAIN_CONFIG_full = $(SIGNOFF_CONFIG)
SIGNOFF_CHAIN_STEPS_full = $(SIGNOFF_OWN_CHECKS)
SIGNOFF_CHAIN_CONFIG_eco125 = $(ECO_SIGNOFF_CONFIG)
SIGNOFF_CHAIN_STEPS_eco125 = $(ECO_OWN_CHECKS)

# One revision's chain: the sign-off run, then its steps, which run even when the run fails. make signoff
# runs the two parts apart, so that a slot is free again once the run has ended.
SIGNOFF_CHAIN_TARGETS := $(addprefix signoff-chain-,$(SIGNOFF_CHAINS))
.PHONY: $(SIGNOFF_CHAIN_TARGETS) $(addprefix signoff-run-,$(SIGNOFF_CHAINS)) $(addprefix signoff-steps-,$(SIGNOFF_CHAINS))
$(SIGNOFF_CHAIN_TARGETS): signoff-chain-%:
	@status=0; \
	  $(MAKE) --no-print-directory signoff-run-$* || status=1; \
	  $(MAKE) --no-print-directory signoff-steps-$* || status=1; \
	  exit $$status

$(addprefix signoff-run-,$(SIGNOFF_CHAINS)): signoff-run-%:
	@echo "signoff: $*: $(SIGNOFF_CHAIN_CONFIG_$*) on $(SIGNOFF_CORES) cores"
	@$(SIGNOFF_COMMAND) run $(SIGNOFF_CHAIN_CONFIG_$*) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS_$*) --out $(BUILD)/signoff/$*

$(addprefix signoff-steps-,$(SIGNOFF_CHAINS)): signoff-steps-%:
	@echo "signoff: $*: the steps $(strip $(SIGNOFF_CHAIN_STEPS_$*))"
	@if [ -n "$(strip $(SIGNOFF_CHAIN_STEPS_$*))" ]; then scripts/ci_steps.sh $(SIGNOFF_CHAIN_STEPS_$*); \
	  else echo "signoff: FAIL $* lists no own checks"; exit 1; fi

# Start of make, so that the time of make signoff counts the builds before the chains too
SIGNOFF_START := $(if $(filter signoff signoff-chains,$(MAKECMDGOALS)),$(shell date +%s))

# Start the view and release chains, then fill the free slots from the waiting sign-off runs until every
# job has ended. A run's steps start when the run ends, outside the slots, since they need far less memory.
# A job writes its exit status and seconds to NAME.status when it ends. Jobs in the background ignore an
# interrupt, so an interrupt stops the whole process group.
.PHONY: signoff signoff-chains signoff-own
signoff: gds routed-picture eco compact125 compact125-pictures $(FIX125_COPY)
signoff signoff-chains:
	@start=$(or $(SIGNOFF_START),$$(date +%s)); logs=$(SIGNOFF_LOGS); \
	  test $(SIGNOFF_PARALLEL) -ge 1 || { echo "signoff: SIGNOFF_PARALLEL must be at least 1"; exit 1; }; \
	  rm -rf $$logs; mkdir -p $$logs; \
	  echo "signoff: $(words $(SIGNOFF_CHAINS)) sign-off chains, $(SIGNOFF_PARALLEL) at a time with $(SIGNOFF_CORES) cores each, beside the views and release chains, which take one slot while they run, logged in $$logs"; \
	  launch() { \
	    name=$$1; shift; \
	    ( begin=$$(date +%s); "$$@" > $$logs/$$name.log 2>&1; \
	      echo "$$? $$(( $$(date +%s) - begin ))" > $$logs/$$name.status.new; mv $$logs/$$name.status.new $$logs/$$name.status ) & \
	    running="$$running $$name"; \
	    echo "signoff: $$name started at $$(( $$(date +%s) - start )) s"; \
	  }; \
	  trap 'trap - INT TERM; echo "signoff: stopped, ending every chain"; kill -TERM 0' INT TERM; \
	  running=""; waiting="$(SIGNOFF_CHAINS)"; status=0; last=0; held=""; \
	  side="views release"; busy=$$(( $(SIGNOFF_PARALLEL) > 1 ? 1 : 0 )); \
	  launch views scripts/ci_steps.sh $(SIGNOFF_VIEW_STEPS); \
	  launch release scripts/ci_steps.sh $(SIGNOFF_RELEASE_STEPS); \
	  while [ -n "$$running$$waiting" ]; do \
	    while [ -n "$$waiting" ] && [ $$busy -lt $(SIGNOFF_PARALLEL) ] && [ $$(( $$(date +%s) - last )) -ge $(SIGNOFF_STAGGER) ]; do \
	      free=$$(awk '/^MemAvailable:/ { print int($$2 / 1048576) }' /proc/meminfo); \
	      if [ -z "$$free" ]; then echo "signoff: FAIL no MemAvailable in /proc/meminfo"; kill -TERM 0; fi; \
	      set -- $$waiting; name=$$1; \
	      if [ $$free -lt $(SIGNOFF_START_MEMORY) ]; then \
	        if [ "$$held" != "$$name" ]; then echo "signoff: $$name waits at $$(( $$(date +%s) - start )) s, $$free GB available of the $(SIGNOFF_START_MEMORY) it needs"; fi; \
	        held=$$name; break; \
	      fi; \
	      shift; waiting="$$*"; \
	      launch $$name $(MAKE) --no-print-directory signoff-run-$$name; \
	      busy=$$((busy + 1)); last=$$(date +%s); \
	    done; \
	    sleep $(SIGNOFF_POLL); \
	    still=""; \
	    for name in $$running; do \
	      if [ ! -f $$logs/$$name.status ]; then still="$$still $$name"; continue; fi; \
	      read code seconds < $$logs/$$name.status; \
	      echo "signoff: ==== $$name ended after $$seconds s with exit $$code, log $$logs/$$name.log"; \
	      cat $$logs/$$name.log; \
	      echo "signoff: ==== end of $$name"; \
	      case " $(SIGNOFF_CHAINS) " in *" $$name "*) busy=$$((busy - 1)); \
	        running=$$still; launch $$name-steps $(MAKE) --no-print-directory signoff-steps-$$name; still=$$running;; esac; \
	      case " $$side " in *" $$name "*) side=$$(echo $$side | tr ' ' '\n' | grep -vx "$$name" | tr '\n' ' '); \
	        if [ -z "$$(echo $$side)" ] && [ $(SIGNOFF_PARALLEL) -gt 1 ]; then busy=$$((busy - 1)); echo "signoff: the view and release chains have ended, their slot is free"; fi;; esac; \
	    done; \
	    running=$$still; \
	  done; \
	  wait; \
	  for name in views release $(foreach chain,$(SIGNOFF_CHAINS),$(chain) $(chain)-steps); do \
	    read code seconds < $$logs/$$name.status; \
	    if [ $$code -eq 0 ]; then verdict=PASS; else verdict=FAIL; status=1; fi; \
	    line=$$(grep '^SIGNOFF [A-Z]' $$logs/$$name.log | tail -n 1); \
	    echo "signoff: $$name $$verdict in $$seconds s$${line:+, $$line}"; \
	  done; \
	  echo "signoff: make $@ took $$(( $$(date +%s) - start )) s"; \
	  if [ $$status -eq 0 ]; then echo "signoff: every chain passed"; else echo "signoff: FAIL, see the chains above"; fi; \
	  exit $$status

signoff-own:
	scripts/ci_steps.sh $(SIGNOFF_OWN_CHECKS)

# Whole sign-off of the derivative alone
.PHONY: compact125-signoff
compact125-signoff: compact125
	@$(MAKE) --no-print-directory signoff-chain-compact125

# Continuous integration, step by step
CI_STEPS ?= signoff-function model-test units directed-powerup xcheck place check-floorplan check-floorplan-faults stage-check-faults equiv equiv-fault-caught scan-check check-faults-caught eco-touched-fault signoff-early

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

# The three layouts against the final DEFs of an earlier build, one file a layout named as below in
# RELEASED_DEFS; the lines before the die area, which name the writer, may differ
RELEASED_LAYOUTS = aquifer_dcf:$(FINAL_DEF) aquifer_dcf_eco125:$(ECO_FINAL_DEF) aquifer_dcf_compact125:$(COMPACT125_FINAL_DEF)
.PHONY: released-compare
released-compare:
	@test -d "$(RELEASED_DEFS)" || { echo "released: FAIL RELEASED_DEFS names no folder"; exit 1; }
	@mkdir -p $(BUILD)/released
	@failed=0; for pair in $(RELEASED_LAYOUTS); do \
	  name=$${pair%%:*}; layout=$${pair#*:}; earlier=$(RELEASED_DEFS)/$$name.def; \
	  if [ ! -s $$layout ] || [ ! -s $$earlier ]; then echo "released: FAIL $$name: $$layout or $$earlier is missing"; failed=1; continue; fi; \
	  sed -n '/^DIEAREA/,$$p' $$layout > $(BUILD)/released/$$name.now; \
	  sed -n '/^DIEAREA/,$$p' $$earlier > $(BUILD)/released/$$name.earlier; \
	  if [ ! -s $(BUILD)/released/$$name.now ]; then echo "released: FAIL $$name: no die area in $$layout"; failed=1; \
	  elif cmp -s $(BUILD)/released/$$name.now $(BUILD)/released/$$name.earlier; then \
	    echo "released: $$name: $$layout equals $$earlier, $$(wc -l < $(BUILD)/released/$$name.now) lines from the die area on"; \
	  else echo "released: FAIL $$name: $$layout differs from $$earlier at line $$(cmp $(BUILD)/released/$$name.now $(BUILD)/released/$$name.earlier | awk '{ print $$NF }')"; failed=1; fi; \
	  rm -f $(BUILD)/released/$$name.now $(BUILD)/released/$$name.earlier; \
	done; \
	test $$failed -eq 0 && echo "released: PASS all $(words $(RELEASED_LAYOUTS)) layouts equal the earlier build's"

# Must fail: an earlier build whose 120 MHz layout has one cell moved by 8 nm, the others being these
.PHONY: released-compare-fault
released-compare-fault:
	@rm -rf $(BUILD)/released/fault
	@mkdir -p $(BUILD)/released/fault
	@for pair in $(RELEASED_LAYOUTS); do ln -s $$(realpath $${pair#*:}) $(BUILD)/released/fault/$${pair%%:*}.def || exit 1; done
	@rm $(BUILD)/released/fault/aquifer_dcf.def
	@sed '0,/^\(    - .* + PLACED ( \)\([0-9]*\)0 /s//\1\28 /' $(FINAL_DEF) > $(BUILD)/released/fault/aquifer_dcf.def
	@if cmp -s $(FINAL_DEF) $(BUILD)/released/fault/aquifer_dcf.def; then echo "released: the fault planted nothing"; exit 1; fi
	@if $(MAKE) --no-print-directory released-compare RELEASED_DEFS=$(BUILD)/released/fault > $(BUILD)/released/fault.log 2>&1; then \
	  cat $(BUILD)/released/fault.log; echo "released: the moved cell passed"; exit 1; fi
	@echo "released: moved cell caught, $$(grep -m1 'FAIL' $(BUILD)/released/fault.log)"
