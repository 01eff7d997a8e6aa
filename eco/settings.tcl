# Aquifer-DCF ECO settings

# Target clock
set eco_clk_period 8.0

# Round 1
# Setup is repaired on the slow corner's wires with a margin for the sign-off extraction, which read about
# 0.03 ns better than the flow's own on the base layout; hold is repaired on the fast corner's wires.
set eco_setup_margin 0.05
set eco_hold_margin 0.05

# Round 2
# Setup is repaired again on the first round's slow wires, with pin swaps, aiming at 0.10 ns; hold keeps the
# first round's margin.
set eco_round2_setup_margin 0.10
