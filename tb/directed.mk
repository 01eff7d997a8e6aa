# Directed testbench of the reported faults

DIRECTED_DIR ?= $(BUILD)/directed
DIRECTED_TOP = directed_tb
DIRECTED_PERIOD_NS ?= 8.333

# DIRECTED_QUICK=1 (or BENCH_QUICK=1) compiles without optimization
DIRECTED_QUICK ?= $(BENCH_QUICK)
DIRECTED_OPT = $(if $(DIRECTED_QUICK),-MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0)

DIRECTED_RUNS ?= store_cut_entry suspect_pair suspect_pair_late_ahead dense_alone dense_cached dense_cached_eight store_wait \
	lane_wait bank_wait zero_width status_ready short_core_reset piece_slot_reuse single_piece_cut \
	tag_column split_run stored_cached stored_cached_five passed_slot_rewritten stored_cached_second_stack \
	stored_cached_offsets stored_cached_spread stored_cached_boundary stored_cached_beside

# Listed misses: runs that fail on the RTL as it stands, each with its reason
#   dense_alone: the tree cannot check close but disjoint shots in time (the plan, Search)
#   suspect_pair_late_ahead: B is cut into three pieces behind the store ahead and answers at P's correction
#     deadline, so P leaves LATE, which one store at a time forces and the specification allows
#   dense_cached_eight: the run's first shot reads its eight uncached neighbors and reaches the lanes at age 26,
#     and each three-beat shot behind it, accepted two cycles apart, reaches them a cycle older, so from the
#     third one on some pass the lane deadline of 28 and leave LATE. The third one is accepted before the
#     first one's search starts, so only a slower input for every run could hold it
#   stored_cached_second_stack: over the second stack of five pieces the rate is 2.02 cycles a shot, where a beat
#     of the tree keeps a cycle for a compare of the beat before that finds no live node, the lost cycle of the
#     plan's Search; the runs over eight pieces pass
#   stored_cached_offsets: started at some cycles after the release of the resets, the run over five pieces
#     takes 2.01 or 2.02 cycles a shot instead of 2.00, for the same lost cycle
#   stored_cached_spread: the eight pieces lie under four words at each of levels 7 and 8 and two at level 5,
#     more than the word cache holds, so every shot reads words in extra cycles, the searches pass their
#     deadlines and the shots leave LATE (the plan, Word cache)
#   stored_cached_boundary: four pieces across the boundary of two level-5 words, both off the shots' paths,
#     where level 5 holds one copy, and the long shots beside them keep more nodes live, so the shots read words
#     in extra cycles and most leave LATE (the plan, Word cache)
#   stored_cached_beside: the runs over two, five and eight pieces with the first piece at 41 starting cycles
#     after the release of rst_n leave no shot LATE, but at 26 starts the run over five pieces takes 2.012 or
#     2.023 cycles a shot, for the lost cycle of stored_cached_offsets
DIRECTED_MISSES ?= dense_alone suspect_pair_late_ahead dense_cached_eight stored_cached_second_stack stored_cached_offsets \
	stored_cached_spread stored_cached_boundary stored_cached_beside

# The design's files as design.json names them, or another RTL list such as a patched copy
DIRECTED_DESIGN ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
DIRECTED_SOURCES = tb/aquifer_dcf_tb_pkg.sv tb/directed_tb.sv

# A list given as $$(ls ...) on the command line holds newlines
define directed_newline


endef
DIRECTED_DESIGN_FILES = $(strip $(subst $(directed_newline), ,$(DIRECTED_DESIGN)))
DIRECTED_FILES = $(DIRECTED_SOURCES) $(DIRECTED_DESIGN_FILES) $(BENCH_KIT)
DIRECTED_BINARY = $(DIRECTED_DIR)/verilator/V$(DIRECTED_TOP)

.PHONY: directed directed-build directed-list

directed-build: $(DIRECTED_BINARY)

# Rewrite the file list only when it changes, so that another design list rebuilds the bench
$(DIRECTED_DIR)/files.list: directed-list
	@mkdir -p $(@D)
	@printf '%s\n' $(DIRECTED_FILES) $(DIRECTED_OPT) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

# Build once for every run
$(DIRECTED_BINARY): $(DIRECTED_FILES) $(DIRECTED_DIR)/files.list
	@test -n "$(PDK_ROOT)" || { echo "PDK_ROOT is not set"; exit 1; }
	@test -n "$(DIRECTED_DESIGN_FILES)" || { echo "no design to test"; exit 1; }
	@echo "directed: building $(DIRECTED_TOP) on $(words $(DIRECTED_DESIGN_FILES)) design files"
	@start=$$(date +%s); \
	verilator --binary --timing --build-jobs $(THREADS) $(DIRECTED_OPT) -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
		--timescale 1ns/1ps --top-module $(DIRECTED_TOP) -Mdir $(DIRECTED_DIR)/verilator \
		$(DIRECTED_FILES) > $(DIRECTED_DIR)/verilator-build.log 2>&1 \
		|| { tail -n 30 $(DIRECTED_DIR)/verilator-build.log; exit 1; }; \
	echo "directed: built in $$(( $$(date +%s) - start )) s"

# Each run passes only on its closing line. A listed miss that fails does not fail the target, and one that
# passes does, so that the list stays true.
directed: $(DIRECTED_BINARY)
	@failed=0; missed=0; total=0; \
	for name in $(DIRECTED_RUNS); do \
		log=$(DIRECTED_DIR)/$$name.log; \
		start=$$(date +%s.%N); \
		$(DIRECTED_BINARY) +test=$$name +period_ns=$(DIRECTED_PERIOD_NS) > $$log 2>&1; \
		status=$$?; \
		end=$$(date +%s.%N); \
		seconds=$$(echo "$$end - $$start" | bc); \
		total=$$(echo "$$total + $$seconds" | bc); \
		if [ $$status -eq 0 ] && [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] \
			&& ! grep -q 'BENCH FAIL' $$log; then verdict=pass; else verdict=FAIL; fi; \
		case " $(DIRECTED_MISSES) " in \
			*" $$name "*) if [ $$verdict = pass ]; then verdict="pass, but listed as a miss"; \
				failed=$$((failed + 1)); else verdict="FAIL, a listed miss"; missed=$$((missed + 1)); fi;; \
			*) if [ $$verdict = FAIL ]; then failed=$$((failed + 1)); fi;; \
		esac; \
		printf '%-24s %7.2f s  %s\n' $$name $$seconds "$$verdict"; \
		case "$$verdict" in FAIL*) grep -m 12 '^ERROR' $$log;; esac; \
	done; \
	printf 'directed: %s of %s runs failed, %s listed misses, %.2f s in all\n' $$failed $(words $(DIRECTED_RUNS)) \
		$$missed $$total; \
	test $$failed -eq 0

# Runs of the directed bench from random power-up contents of the flops that no reset sets, in the units that
# find and read a shot's neighbors. Such contents must change no record and no LATE count: each run must end
# BENCH PASS at every seed. Simulated in two states, since the reset then clears every flop with a reset as it
# would on the chip. The simulator's timing checks in the kit's SRAM models warn after the closing line, so a run
# passes on a BENCH PASS line with no ERROR line.
DIRECTED_POWERUP_RUNS ?= stored_cached
DIRECTED_POWERUP_SEEDS ?= 1 2 3 4 5 6 7 8
DIRECTED_POWERUP_MODULES ?= interval_tree tree_node_list tree_sram_level tree_flop_level neighbor_cache window_manager
DIRECTED_POWERUP_DIR ?= $(DIRECTED_DIR)/powerup

.PHONY: directed-powerup
directed-powerup:
	@test -n "$(DIRECTED_POWERUP_SIM)" || { echo "no simulator command for power-up runs (tools/bench.mk)"; exit 1; }
	@test -n "$(DIRECTED_DESIGN_FILES)" || { echo "no design to test"; exit 1; }
	@mkdir -p $(DIRECTED_POWERUP_DIR)
	@printf '%s\n' $(DIRECTED_SOURCES) $(DIRECTED_DESIGN_FILES) $(BENCH_KIT) > $(DIRECTED_POWERUP_DIR)/files.f
	@failed=0; \
	for name in $(DIRECTED_POWERUP_RUNS); do for seed in $(DIRECTED_POWERUP_SEEDS); do \
		log=$(DIRECTED_POWERUP_DIR)/$$name-$$seed.log; \
		$(call DIRECTED_POWERUP_SIM,$(DIRECTED_POWERUP_DIR)/files.f,$(DIRECTED_TOP),$$seed,$(DIRECTED_POWERUP_MODULES)) \
			+test=$$name +period_ns=$(DIRECTED_PERIOD_NS) > $$log 2>&1; \
		status=$$?; \
		if [ $$status -eq 0 ] && grep -q '^BENCH PASS$$' $$log && ! grep -q 'BENCH FAIL\|^ERROR' $$log; \
			then verdict=pass; else verdict=FAIL; failed=$$((failed + 1)); fi; \
		printf 'directed-powerup: %-24s seed %-3s %s\n' $$name $$seed $$verdict; \
		if [ $$verdict = FAIL ]; then grep -m 4 '^ERROR' $$log | cut -c 1-240; fi; \
	done; done; \
	printf 'directed-powerup: %s runs failed\n' $$failed; \
	test $$failed -eq 0
