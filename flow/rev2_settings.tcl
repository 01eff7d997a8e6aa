# Aquifer-DCF second stepping in the derivative's outline

source [file join [file dirname [info script]] settings.tcl]

# Kit
# The derivative is laid out at 125 MHz from the floorplan on
set clk_period 8.0

# Floorplan
# The chip's slot fixes the core, 5,210 sites by 413 rows, and the utilization follows from it. The
# floorplan stops if the cells would fill more than utilization_most of the core outside the macros.
set core_size {2500.80 1561.14}
set utilization 0.597
set utilization_most 0.61
set die_area_most 4000000.0

# The tree channels and pockets are held to three quarters of the placement density, about half of their
# rows, which their own SRAM logic fills. Placed at full density they took in their neighbours' cells, and the
# north-west channel overflowed by 5 to 7 tracks at global routing (run r37). Global placement takes the
# blockages away again before legalization.
set channel_density 75

# Pins keep the edges and order that they have in the released layout, whose DEF make names
set pin_order_layout [expr {[info exists ::env(PIN_ORDER_LAYOUT)] ? $::env(PIN_ORDER_LAYOUT) : ""}]

# The REVISION tie cells and their gates stay for a later metal change
set held_cells revision_*

# Global placement
# A few points above the utilization with the halos counted
set place_density 0.66

# Place with the ports, which also turns the placer's timing aim on. Without them part of the core was left
# at 116% of what routing fills, the repair behind the clock tree placed the whole core again, and cells
# landed on both sides of the inner tree SRAMs, whose nets then ran round the SRAMs' ends (run r37).
set place_skip_io 0

# The placer with ports buffers as it places and leaves cells over the SRAMs' edges, where the spare stage
# finds no free site within reach of them (run r37)
set place_legalize 1
set place_release_channels 1

# Legalizing the spares among legal cells moved a group far enough to leave a buffer 151.2 um from it, past
# the 150 um reach (run r37)
set spare_reach_margin 10.0

# Detailed placement
# Sign-off extracts the allocator's paths about 0.055 ns worse than the flow, so repair keeps a margin
set setup_margin 0.05

# Clock tree
set cts_repair_setup_margin 0.05

# Routing
set route_setup_margin 0.05

# With the router's own 50 rounds the first global route stopped at 98 tracks over while the overflow still
# fell, and the route after repair ended at 129; with room for 200 they settled at 92 and 97 (run r37)
set route_congestion_iterations 200

# Finish
set routed_setup_margin 0.10
