# Four-state simulator command of the top-level bench

# arguments: file list and top module; plusargs follow
BENCH_FOUR_STATE = $(SIM_TOOL) sim -f $(1) --top $(2) --seed 1

.PHONY: bench-poppy
bench-poppy: bench-four-state
