# Four-state simulator command of the top-level bench

# arguments: file list and top module; plusargs follow
BENCH_FOUR_STATE = $(SIM_TOOL) sim -f $(1) --top $(2) --seed 1

.PHONY: bench-poppy
bench-poppy: bench-four-state

# The four-state simulator in two states, the flops of the named modules starting from random values:
# file list, top module, seed of the start values and module names; plusargs follow
DIRECTED_POWERUP_SIM = $(SIM_TOOL) sim -f $(1) --top $(2) --seed 1 --two-state=random:$(3) \
	$(foreach module,$(4),--two-state-module $(module))
